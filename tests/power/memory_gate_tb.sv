`timescale 1ns/10ps

module memory_gate_tb;
  localparam real PERIOD = 1.0;
  localparam int CYCLES = 20000;
  localparam int SHOWN = 20;

  typedef enum int {TRAFFIC, IDLE, SHIFT} mode_t;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  int failures = 0;
  int cycle = 0;
  string test_case;

  always #(PERIOD / 2) clk = ~clk;

  // lane memory, 128 words
  logic        lane_read_clock_enable = 1'b0;
  logic        lane_read_enable = 1'b0;
  logic [6:0]  lane_read_address = '0;
  wire  [63:0] lane_read_data;
  logic        lane_write_clock_enable = 1'b0;
  logic        lane_write_enable = 1'b0;
  logic [6:0]  lane_write_address = '0;
  logic [63:0] lane_write_data = '0;
  logic [63:0] lane_write_mask = '0;

  lane_memory u_lane (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (lane_read_clock_enable),
    .read_enable        (lane_read_enable),
    .read_address       (lane_read_address),
    .read_data          (lane_read_data),
    .write_clock_enable (lane_write_clock_enable),
    .write_enable       (lane_write_enable),
    .write_address      (lane_write_address),
    .write_data         (lane_write_data),
    .write_mask         (lane_write_mask)
  );

  // node bank, 64 words
  logic        bank_read_clock_enable = 1'b0;
  logic        bank_read_enable = 1'b0;
  logic [5:0]  bank_read_address = '0;
  wire  [63:0] bank_read_data;
  logic        bank_write_clock_enable = 1'b0;
  logic        bank_write_enable = 1'b0;
  logic [5:0]  bank_write_address = '0;
  logic [63:0] bank_write_data = '0;
  logic [63:0] bank_write_mask = '0;

  node_bank u_bank (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (bank_read_clock_enable),
    .read_enable        (bank_read_enable),
    .read_address       (bank_read_address),
    .read_data          (bank_read_data),
    .write_clock_enable (bank_write_clock_enable),
    .write_enable       (bank_write_enable),
    .write_address      (bank_write_address),
    .write_data         (bank_write_data),
    .write_mask         (bank_write_mask)
  );

  // store memory, 2048 words on one port
  logic        store_clock_enable = 1'b0;
  logic        store_enable = 1'b0;
  logic        store_write_enable = 1'b0;
  logic [10:0] store_address = '0;
  logic [38:0] store_write_data = '0;
  wire  [38:0] store_read_data;

  store_memory u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (store_clock_enable),
    .enable       (store_enable),
    .write_enable (store_write_enable),
    .address      (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  // reference memories
  // Words start unknown, as in the macro models, and a masked write keeps the
  // unknown bits outside its mask, so a read of such a word is compared as is.
  logic [63:0] lane_model [128];
  logic [63:0] bank_model [64];
  logic [38:0] store_model [2048];
  logic [10:0] store_written [$];

  // read data held since the last read
  logic [63:0] lane_expected;
  logic [63:0] bank_expected;
  logic [38:0] store_expected;
  bit lane_read_seen = 1'b0;
  bit bank_read_seen = 1'b0;
  bit store_read_seen = 1'b0;
  int lane_reads = 0;
  int bank_reads = 0;
  int store_reads = 0;
  int lane_reads_known = 0;
  int bank_reads_known = 0;
  int store_reads_known = 0;

  // gated clock edges against enabled cycles
  int lane_read_edges = 0;
  int lane_write_edges = 0;
  int bank_read_edges = 0;
  int bank_write_edges = 0;
  int store_edges = 0;
  int lane_read_enabled = 0;
  int lane_write_enabled = 0;
  int bank_read_enabled = 0;
  int bank_write_enabled = 0;
  int store_enabled = 0;

  always @(posedge u_lane.read_clock) lane_read_edges++;
  always @(posedge u_lane.write_clock) lane_write_edges++;
  always @(posedge u_bank.read_clock) bank_read_edges++;
  always @(posedge u_bank.write_clock) bank_write_edges++;
  always @(posedge u_store.array_clock) store_edges++;

  // Inputs change on the falling edge only, so their values at the rising
  // edge are the ones that each gate's latch holds.
  always @(posedge clk) begin
    lane_read_enabled += lane_read_clock_enable | scan_en;
    lane_write_enabled += lane_write_clock_enable | scan_en;
    bank_read_enabled += bank_read_clock_enable | scan_en;
    bank_write_enabled += bank_write_clock_enable | scan_en;
    store_enabled += store_clock_enable | scan_en;
  end

  function automatic bit chance(int one_in);
    return $urandom_range(one_in - 1) == 0;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= SHOWN) $display("FAIL %s, cycle %0d", message, cycle);
  endfunction

  function automatic void compare(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) fail($sformatf("%s read data %h, expected %h", name, actual, expected));
  endfunction

  function automatic void check_outputs();
    if (lane_read_seen) compare("lane memory", lane_read_data, lane_expected);
    if (bank_read_seen) compare("node bank", bank_read_data, bank_expected);
    if (store_read_seen) compare("store memory", 64'(store_read_data), 64'(store_expected));
  endfunction

  function automatic void clear_inputs();
    lane_read_clock_enable = 1'b0;
    lane_read_enable = 1'b0;
    lane_write_clock_enable = 1'b0;
    lane_write_enable = 1'b0;
    bank_read_clock_enable = 1'b0;
    bank_read_enable = 1'b0;
    bank_write_clock_enable = 1'b0;
    bank_write_enable = 1'b0;
    store_clock_enable = 1'b0;
    store_enable = 1'b0;
    store_write_enable = 1'b0;
  endfunction

  // reference behaviour of accesses at the coming edge
  // A read and a write of the same edge never share an address, so the read
  // returns the word from before the write.
  function automatic void lane_edge();
    if (scan_en) return;
    if (lane_read_enable) begin
      lane_expected = lane_model[lane_read_address];
      lane_read_seen = 1'b1;
      lane_reads++;
      lane_reads_known += !$isunknown(lane_expected);
    end
    if (lane_write_enable)
      lane_model[lane_write_address] = (lane_model[lane_write_address] & ~lane_write_mask)
                                     | (lane_write_data & lane_write_mask);
  endfunction

  function automatic void bank_edge();
    if (scan_en) return;
    if (bank_read_enable) begin
      bank_expected = bank_model[bank_read_address];
      bank_read_seen = 1'b1;
      bank_reads++;
      bank_reads_known += !$isunknown(bank_expected);
    end
    if (bank_write_enable)
      bank_model[bank_write_address] = (bank_model[bank_write_address] & ~bank_write_mask)
                                     | (bank_write_data & bank_write_mask);
  endfunction

  function automatic void store_edge();
    if (scan_en || !store_enable) return;
    if (store_write_enable) begin
      store_model[store_address] = store_write_data;
      store_written.push_back(store_address);
    end else begin
      store_expected = store_model[store_address];
      store_read_seen = 1'b1;
      store_reads++;
      store_reads_known += !$isunknown(store_expected);
    end
  endfunction

  // random stimulus
  // Clock enables are also raised in cycles without an access, as the early
  // terms of the design do.
  function automatic void lane_stimulus(mode_t mode);
    lane_read_enable = mode != IDLE && chance(2);
    lane_write_enable = mode != IDLE && chance(2);
    lane_read_clock_enable = mode == TRAFFIC && (lane_read_enable || chance(4));
    lane_write_clock_enable = mode == TRAFFIC && (lane_write_enable || chance(4));
    lane_read_address = 7'($urandom);
    do lane_write_address = 7'($urandom);
    while (lane_write_address == lane_read_address);
    lane_write_data = random_word();
    lane_write_mask = chance(4) ? '1 : random_word();
  endfunction

  function automatic void bank_stimulus(mode_t mode);
    bank_read_enable = mode != IDLE && chance(2);
    bank_write_enable = mode != IDLE && chance(2);
    bank_read_clock_enable = mode == TRAFFIC && (bank_read_enable || chance(4));
    bank_write_clock_enable = mode == TRAFFIC && (bank_write_enable || chance(4));
    bank_read_address = 6'($urandom);
    do bank_write_address = 6'($urandom);
    while (bank_write_address == bank_read_address);
    bank_write_data = random_word();
    bank_write_mask = chance(4) ? '1 : random_word();
  endfunction

  // most reads go to words written before, which are few among 2048
  function automatic void store_stimulus(mode_t mode);
    store_enable = mode != IDLE && chance(2);
    store_write_enable = chance(2);
    store_clock_enable = mode == TRAFFIC && (store_enable || chance(4));
    if (!store_write_enable && store_written.size() > 0 && !chance(4))
      store_address = store_written[$urandom_range(store_written.size() - 1)];
    else
      store_address = 11'($urandom);
    store_write_data = 39'(random_word());
  endfunction

  task automatic run_cycle(mode_t mode);
    @(negedge clk);
    check_outputs();
    scan_en = mode == SHIFT;
    lane_stimulus(mode);
    bank_stimulus(mode);
    store_stimulus(mode);
    lane_edge();
    bank_edge();
    store_edge();
    cycle++;
  endtask

  task automatic start_cycle();
    @(negedge clk);
    check_outputs();
    clear_inputs();
  endtask

  // accesses without their clock enables, one port a cycle
  // Each lost access is chosen to change the data that the bench sees, so the
  // bench fails on its own as well as by the wrappers' assertions. The ports
  // are accessed in separate cycles, and all five access assertions must fire.
  task automatic unclocked_accesses();
    int address;

    // lane read
    start_cycle();
    scan_en = 1'b0;
    do address = $urandom_range(127);
    while ($isunknown(lane_model[address]) || lane_model[address] === lane_expected);
    lane_read_enable = 1'b1;
    lane_read_address = 7'(address);
    lane_edge();
    cycle++;

    // lane write
    start_cycle();
    do address = $urandom_range(127);
    while ($isunknown(lane_model[address]));
    lane_write_enable = 1'b1;
    lane_write_address = 7'(address);
    lane_write_data = ~lane_model[address];
    lane_write_mask = '1;
    lane_edge();
    cycle++;

    // node bank read
    start_cycle();
    do address = $urandom_range(63);
    while ($isunknown(bank_model[address]) || bank_model[address] === bank_expected);
    bank_read_enable = 1'b1;
    bank_read_address = 6'(address);
    bank_edge();
    cycle++;

    // node bank write
    start_cycle();
    do address = $urandom_range(63);
    while ($isunknown(bank_model[address]));
    bank_write_enable = 1'b1;
    bank_write_address = 6'(address);
    bank_write_data = ~bank_model[address];
    bank_write_mask = '1;
    bank_edge();
    cycle++;

    // store read
    start_cycle();
    do address = store_written[$urandom_range(store_written.size() - 1)];
    while (store_model[address] === store_expected);
    store_enable = 1'b1;
    store_write_enable = 1'b0;
    store_address = 11'(address);
    store_edge();
    cycle++;
    $display("case: unclocked lane read of %0d, lane write of %0d, node bank read of %0d, node bank write of %0d, store read of %0d",
             lane_read_address, lane_write_address, bank_read_address, bank_write_address, store_address);

    // words written without a clock, read back
    start_cycle();
    lane_read_clock_enable = 1'b1;
    lane_read_enable = 1'b1;
    lane_read_address = lane_write_address;
    bank_read_clock_enable = 1'b1;
    bank_read_enable = 1'b1;
    bank_read_address = bank_write_address;
    lane_edge();
    bank_edge();
    cycle++;
  endtask

  function automatic void compare_edges(string name, int edges, int enabled);
    if (edges != enabled) fail($sformatf("%s clock rose %0d times in %0d enabled cycles", name, edges, enabled));
  endfunction

  initial begin
    mode_t mode;
    int pick;
    int length;

    if (!$value$plusargs("case=%s", test_case)) begin
      $error("no +case= given");
      $finish;
    end
    if (test_case != "good" && test_case != "access_without_clock") begin
      $error("unknown case %s", test_case);
      $finish;
    end
    $display("case: %s", test_case);

    // traffic, idle stretches and shift stretches in random order
    while (cycle < CYCLES) begin
      pick = $urandom_range(9);
      mode = pick < 6 ? TRAFFIC : pick < 8 ? IDLE : SHIFT;
      length = mode == TRAFFIC ? $urandom_range(60, 20) : mode == IDLE ? $urandom_range(20, 5) : $urandom_range(8, 2);
      repeat (length) run_cycle(mode);
    end

    if (test_case == "access_without_clock") unclocked_accesses();
    repeat (4) run_cycle(IDLE);
    @(negedge clk);
    check_outputs();

    // results
    compare_edges("lane memory read", lane_read_edges, lane_read_enabled);
    compare_edges("lane memory write", lane_write_edges, lane_write_enabled);
    compare_edges("node bank read", bank_read_edges, bank_read_enabled);
    compare_edges("node bank write", bank_write_edges, bank_write_enabled);
    compare_edges("store memory", store_edges, store_enabled);
    if (lane_reads_known == 0 || bank_reads_known == 0 || store_reads_known == 0)
      fail("a memory had no read of a written word");

    $display("cycles: %0d", cycle);
    $display("lane memory: %0d reads (%0d of written words), read clock %0d edges in %0d enabled cycles, write clock %0d in %0d",
             lane_reads, lane_reads_known, lane_read_edges, lane_read_enabled, lane_write_edges, lane_write_enabled);
    $display("node bank: %0d reads (%0d of written words), read clock %0d edges in %0d enabled cycles, write clock %0d in %0d",
             bank_reads, bank_reads_known, bank_read_edges, bank_read_enabled, bank_write_edges, bank_write_enabled);
    $display("store memory: %0d reads (%0d of written words), clock %0d edges in %0d enabled cycles",
             store_reads, store_reads_known, store_edges, store_enabled);
    if (failures == 0) $display("GATE BENCH PASS");
    else $error("GATE BENCH FAIL, %0d failures", failures);
    $finish;
  end

endmodule
