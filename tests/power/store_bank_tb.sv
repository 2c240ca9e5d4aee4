`timescale 1ns/10ps

module store_bank_tb;
  localparam real PERIOD = 1.0;
  localparam int SHOWN = 10;

  typedef enum int {READ, CLOCK, IDLE, RESET, SHIFT} check_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int cycle = 0;
  int failures [5] = '{default: 0};
  string check_names [5] = '{"read", "clock", "idle", "reset", "shift"};

  always #(PERIOD / 2) clk = ~clk;

  // store under test
  logic         beat_valid = 1'b0;
  logic [141:0] beat_data = '0;
  wire          beat_pop;
  logic         write_hold = 1'b0;
  wire          inject_done;
  wire          idle;
  logic         read_valid = 1'b0;
  logic [11:0]  read_addr = '0;
  logic         read_slot = 1'b0;
  logic         read_owner_next = 1'b0;
  wire          out_valid;
  wire  [127:0] out_record;
  wire  [4:0]   out_group;
  wire          out_slot;
  wire          out_last;
  wire          out_owner_next;
  wire  [3:0]   out_corrected;
  wire  [3:0]   out_detected;
  wire          out_double;

  model_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_pop        (beat_pop),
    .write_hold      (write_hold),
    .inject_value    (18'd0),
    .inject_done     (inject_done),
    .idle            (idle),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_slot       (read_slot),
    .read_owner_next (read_owner_next),
    .out_valid       (out_valid),
    .out_record      (out_record),
    .out_group       (out_group),
    .out_slot        (out_slot),
    .out_last        (out_last),
    .out_owner_next  (out_owner_next),
    .out_corrected   (out_corrected),
    .out_detected    (out_detected),
    .out_double      (out_double)
  );

  // gated clock of each macro, by record position and bank
  int pulses [4][2] = '{default: '{default: 0}};
  int unknown_pulses [4][2] = '{default: '{default: 0}};
  int shift_accesses [4][2] = '{default: '{default: 0}};
  wire  [1:0] clock_enables [4];

  for (genvar b = 0; b < 4; b++) begin : g_watch
    for (genvar k = 0; k < 2; k++) begin : g_bank
      always @(posedge u_store.g_memory[b].g_bank[k].u_memory.array_clock) begin
        if (u_store.g_memory[b].g_bank[k].u_memory.array_clock === 1'b1) pulses[b][k]++;
        else unknown_pulses[b][k]++;
        if (scan_en !== 1'b0 && u_store.g_memory[b].g_bank[k].u_memory.u_ram.ce_in !== 1'b0)
          shift_accesses[b][k]++;
      end

      assign clock_enables[b][k] = u_store.g_memory[b].g_bank[k].u_memory.clock_enable;
    end
  end

  // reference store, by word address
  logic [127:0] records [4096];
  logic [11:0] written [2][$];
  bit is_written [4096];

  // accesses by the edge at which they reach the macros
  typedef struct {
    bit           write;
    logic [11:0]  address;
    logic [127:0] data;
    bit           slot;
    bit           owner_next;
  } access_t;

  typedef struct {
    logic [11:0]  address;
    logic [127:0] record;
    bit           stale;
    bit           slot;
    bit           owner_next;
  } read_t;

  access_t scheduled [int];
  read_t pending [$];

  // what the coming edge must do
  int edge_bank;
  bit edge_scan;
  bit checking = 1'b0;
  int pulses_before [4][2];

  // totals by bank
  int writes [2] = '{0, 0};
  int reads [2] = '{0, 0};
  int blocked [2] = '{0, 0};
  int shift_edges = 0;
  int checked_edges = 0;
  int records_checked = 0;
  int stale_records = 0;

  // coverage of bank changes between adjacent accesses
  logic [11:0] last_write = '0;
  int last_write_edge = -2;
  int last_access_edge = -2;
  int last_bank = -1;
  int bank_switches = 0;
  bit bank_edge_crossed = 1'b0;

  function automatic void fail(check_t check, string message);
    failures[check]++;
    if (failures[check] <= SHOWN) $display("FAIL %s: %s, edge %0d", check_names[check], message, cycle);
  endfunction

  function automatic logic [127:0] random_record();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void schedule(int at, access_t access);
    if (scheduled.exists(at)) $fatal(1, "bench error: two accesses planned for edge %0d", at);
    scheduled[at] = access;
  endfunction

  // reference behaviour of the coming edge
  // A beat accepted at edge e reaches the macros at e + 3 and a read at e + 1.
  // A reset edge r clears the valid bits that those in flight hold, so the
  // accesses planned for r + 1 to r + 3 are lost.
  function automatic void plan_edge();
    access_t access;

    if (!rst_n) begin
      for (int later = 1; later <= 3; later++) scheduled.delete(cycle + later);
    end else begin
      if (beat_valid && !write_hold && !beat_data[140]) begin
        access = '{write: 1'b1, address: beat_data[139:128], data: beat_data[127:0], slot: 1'b0, owner_next: 1'b0};
        schedule(cycle + 3, access);
      end
      if (read_valid) begin
        access = '{write: 1'b0, address: read_addr, data: '0, slot: read_slot, owner_next: read_owner_next};
        schedule(cycle + 1, access);
      end
    end

    edge_scan = scan_en;
    edge_bank = -1;
    if (!scheduled.exists(cycle)) return;
    access = scheduled[cycle];
    scheduled.delete(cycle);
    edge_bank = access.address[11];
    if (access.write && access.address == 12'h800 && last_write == 12'h7ff && last_write_edge == cycle - 1)
      bank_edge_crossed = 1'b1;
    if (access.write) begin
      last_write = access.address;
      last_write_edge = cycle;
    end
    if (last_access_edge == cycle - 1 && last_bank != edge_bank) bank_switches++;
    last_access_edge = cycle;
    last_bank = edge_bank;

    if (scan_en) begin
      blocked[edge_bank]++;
      if (!access.write)
        pending.push_back('{address: access.address, record: 'x, stale: 1'b1, slot: access.slot, owner_next: access.owner_next});
    end else if (access.write) begin
      records[access.address] = access.data;
      if (!is_written[access.address]) written[edge_bank].push_back(access.address);
      is_written[access.address] = 1'b1;
      writes[edge_bank]++;
    end else begin
      pending.push_back('{address: access.address, record: records[access.address], stale: 1'b0,
                          slot: access.slot, owner_next: access.owner_next});
      reads[edge_bank]++;
    end
  endfunction

  function automatic string describe_edge();
    if (edge_scan) return "in shift";
    if (edge_bank < 0) return "with no access";
    return $sformatf("at a bank %0d access", edge_bank);
  endfunction

  // each macro pulses exactly at its own bank's accesses and in shift
  function automatic void check_edge();
    check_t check;
    int observed;
    int unknown;
    bit expected;

    check = edge_scan ? SHIFT : edge_bank < 0 ? IDLE : CLOCK;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        observed = pulses[b][k] - pulses_before[b][k];
        unknown = unknown_pulses[b][k];
        pulses_before[b][k] = pulses[b][k];
        unknown_pulses[b][k] = 0;
        expected = edge_scan || edge_bank == k;
        if (checking && (observed != int'(expected) || unknown != 0))
          fail(check, $sformatf("position %0d bank %0d clock pulse count %0d, expected %0d, unknown %0d, %s",
                                b, k, observed, expected, unknown, describe_edge()));
        if (shift_accesses[b][k] != 0)
          fail(SHIFT, $sformatf("position %0d bank %0d array enabled at a shift edge", b, k));
        shift_accesses[b][k] = 0;
      end
    end

    if (checking) begin
      checked_edges++;
      shift_edges += edge_scan;
    end
  endfunction

  function automatic void check_reset();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 2; k++)
        if (clock_enables[b][k] !== 1'b0)
          fail(RESET, $sformatf("position %0d bank %0d clock enable %b after a reset edge", b, k, clock_enables[b][k]));
  endfunction

  function automatic void check_outputs();
    read_t expected;

    if (out_valid === 1'b0) return;
    if (out_valid !== 1'b1) begin
      fail(READ, "out_valid unknown");
      return;
    end
    if (pending.size() == 0) begin
      fail(READ, "a record came out with no read in flight");
      return;
    end

    expected = pending.pop_front();
    if (out_group !== expected.address[4:0] || out_last !== (expected.address[4:0] == 5'd31)
        || out_slot !== expected.slot || out_owner_next !== expected.owner_next)
      fail(READ, $sformatf("bank %0d word %h came out with group %0d, last %b, slot %b, owner %b",
                           expected.address[11], expected.address[10:0], out_group, out_last, out_slot, out_owner_next));
    if (expected.stale) begin
      stale_records++;
      return;
    end
    if (out_record !== expected.record || out_corrected !== 4'd0 || out_detected !== 4'd0 || out_double !== 1'b0)
      fail(READ, $sformatf("bank %0d tree %0d beat %0d read %h (corrected %b, detected %b), expected %h",
                           expected.address[11], expected.address[11:5], expected.address[4:0],
                           out_record, out_corrected, out_detected, expected.record));
    records_checked++;
  endfunction

  // one clock cycle with the inputs as set
  task automatic step();
    plan_edge();
    @(negedge clk);
    check_edge();
    if (!rst_n) check_reset();
    check_outputs();
    cycle++;
  endtask

  // Inputs that the store ignores in a cycle are random, so nothing depends
  // on them.
  function automatic void quiet_inputs();
    beat_valid = 1'b0;
    beat_data = {2'b00, 12'($urandom), random_record()};
    read_valid = 1'b0;
    read_addr = 12'($urandom);
    read_slot = 1'($urandom);
    read_owner_next = 1'($urandom);
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) begin
      quiet_inputs();
      step();
    end
  endtask

  // one beat, offered until it is taken
  task automatic load_beat(logic [11:0] address, logic [127:0] data, bit drop, bit stalls);
    if (stalls) begin
      while ($urandom_range(5) == 0) begin
        quiet_inputs();
        write_hold = 1'($urandom);
        beat_valid = write_hold;
        step();
      end
    end
    quiet_inputs();
    write_hold = 1'b0;
    beat_valid = 1'b1;
    beat_data = {1'b0, drop, address, data};
    step();
  endtask

  task automatic load_tree(int tree, bit stalls);
    for (int k = 0; k < 32; k++) load_beat({7'(tree), 5'(k)}, random_record(), 1'b0, stalls);
  endtask

  // a read starts only when the store is idle and its loads are held, as
  // the sequencer does, because a read takes the port from a write
  task automatic hold_loads();
    write_hold = 1'b1;
    quiet_inputs();
    while (idle !== 1'b1) step();
  endtask

  task automatic read_word(logic [11:0] address, bit slot, bit owner_next);
    quiet_inputs();
    read_valid = 1'b1;
    read_addr = address;
    read_slot = slot;
    read_owner_next = owner_next;
    step();
  endtask

  task automatic broadcast(int tree, int gap);
    bit slot;
    bit owner_next;

    hold_loads();
    slot = 1'($urandom);
    owner_next = 1'($urandom);
    for (int k = 0; k < 32; k++) read_word({7'(tree), 5'(k)}, slot, owner_next);
    idle_cycles(gap);
  endtask

  function automatic logic [11:0] written_word(int bank);
    return written[bank][$urandom_range(written[bank].size() - 1)];
  endfunction

  function automatic void shuffle_trees(ref int trees [$]);
    int other;
    int swap;
    for (int index = trees.size() - 1; index > 0; index--) begin
      other = $urandom_range(index);
      swap = trees[index];
      trees[index] = trees[other];
      trees[other] = swap;
    end
  endfunction

  initial begin
    int trees [$];
    int loaded [$];
    logic [11:0] shifted [$];
    logic [11:0] address;
    int total;

    $display("case: store banks");

    // reset, then quiet
    quiet_inputs();
    step();
    checking = 1'b1;
    repeat (3) step();
    rst_n = 1'b1;
    idle_cycles(10);

    // shift with no traffic
    scan_en = 1'b1;
    idle_cycles(6);
    scan_en = 1'b0;
    idle_cycles(4);

    // beats 1,920 to 2,175 back to back, across the bank boundary
    for (int tree = 60; tree < 68; tree++) begin
      load_tree(tree, 1'b0);
      loaded.push_back(tree);
    end

    // whole trees of both banks, shuffled, with stalls
    trees = '{0, 1, 2, 3, 17, 31, 40, 59, 68, 95, 100, 124, 125, 127};
    shuffle_trees(trees);
    foreach (trees[index]) begin
      load_tree(trees[index], 1'b1);
      loaded.push_back(trees[index]);
    end

    // single beats to alternating banks, some of them dropped
    for (int index = 0; index < 128; index++) begin
      address = {1'(index), 11'($urandom)};
      load_beat(address, random_record(), $urandom_range(7) == 0, 1'b0);
    end
    idle_cycles(4);

    // every loaded tree broadcast in random order, some back to back
    trees = loaded;
    shuffle_trees(trees);
    foreach (trees[index]) broadcast(trees[index], $urandom_range(2) == 0 ? 0 : $urandom_range(6, 1));

    // single reads of either bank
    hold_loads();
    for (int index = 0; index < 256; index++) begin
      read_word(written_word($urandom_range(1)), 1'($urandom), 1'($urandom));
      if ($urandom_range(3) == 0) idle_cycles(1);
    end
    idle_cycles(6);

    // loads and reads in shift must not reach the arrays
    scan_en = 1'b1;
    idle_cycles(2);
    for (int index = 0; index < 16; index++) begin
      address = written_word(index % 2);
      shifted.push_back(address);
      load_beat(address, random_record(), 1'b0, 1'b0);
    end
    hold_loads();
    for (int index = 0; index < 16; index++) read_word(written_word(index % 2), 1'($urandom), 1'($urandom));
    idle_cycles(4);
    scan_en = 1'b0;
    idle_cycles(4);
    hold_loads();
    foreach (shifted[index]) read_word(shifted[index], 1'($urandom), 1'($urandom));
    idle_cycles(6);

    // bank 0 loaded again over words that bank 1 holds for trees 64 to 67 and 124, 125
    write_hold = 1'b0;
    trees = '{0, 1, 2, 3, 60, 61};
    foreach (trees[index]) load_tree(trees[index], 1'b1);
    trees = '{0, 1, 2, 3, 60, 61, 64, 65, 66, 67, 124, 125};
    shuffle_trees(trees);
    foreach (trees[index]) broadcast(trees[index], $urandom_range(1) == 0 ? 0 : 6);

    // reset in a bank 1 load, with beats in flight
    write_hold = 1'b0;
    for (int k = 0; k < 12; k++) load_beat({7'd100, 5'(k)}, random_record(), 1'b0, 1'b0);
    quiet_inputs();
    rst_n = 1'b0;
    repeat (2) step();
    rst_n = 1'b1;
    idle_cycles(8);
    load_tree(100, 1'b1);
    broadcast(100, 0);
    broadcast(63, 0);
    idle_cycles(10);

    // results
    if (pending.size() != 0) fail(READ, $sformatf("%0d reads never came out", pending.size()));
    if (scheduled.size() != 0) $fatal(1, "bench error: %0d accesses planned after the end", scheduled.size());
    if (records_checked == 0 || shift_edges == 0 || !bank_edge_crossed)
      $fatal(1, "bench error: no record checked, no shift edge or no write of 2,048 right after 2,047");

    $display("cycles: %0d, edges checked %0d, in shift %0d, records checked %0d, in shift %0d, bank changes between adjacent accesses %0d",
             cycle, checked_edges, shift_edges, records_checked, stale_records, bank_switches);
    for (int k = 0; k < 2; k++)
      $display("bank %0d: %0d accesses (%0d writes, %0d reads), %0d shift edges, pulses by position %0d %0d %0d %0d, %0d accesses blocked in shift",
               k, writes[k] + reads[k], writes[k], reads[k], shift_edges, pulses[0][k], pulses[1][k], pulses[2][k], pulses[3][k],
               blocked[k]);
    total = 0;
    foreach (failures[check]) total += failures[check];
    $display("failures: read %0d, clock %0d, idle %0d, reset %0d, shift %0d",
             failures[READ], failures[CLOCK], failures[IDLE], failures[RESET], failures[SHIFT]);
    if (total == 0) $display("STORE BANK BENCH PASS");
    else $error("STORE BANK BENCH FAIL, %0d failures", total);
    $finish;
  end

endmodule
