`timescale 1ns/10ps

module reset_tb;
  localparam real PERIOD = 1.0;
  localparam int LEAF = 7;
  localparam int TIMEOUT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_reset = 1'b0;
  logic watching = 1'b0;
  int released_cycles = 0;
  int cycles_checked = 0;
  int outputs_checked = 0;
  int failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  int unknown_count [string];
  int unknown_first [string];
  int unknown_last [string];

  function automatic void expect_known(string name, logic [31:0] value);
    outputs_checked++;
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = released_cycles;
      end
      unknown_count[name]++;
      unknown_last[name] = released_cycles;
    end
  endfunction

  function automatic void expect_low(string name, logic value, string when);
    if (value !== 1'b0) begin
      failures++;
      if (failures <= 20) $display("FAIL %s = %b %s, at %t", name, value, when, $realtime);
    end
  endfunction

  // leaf record with value LEAF in every slot, so every walk ends at the root
  function automatic logic [31:0] leaf_record();
    return 32'h8000_0000 | 32'(LEAF);
  endfunction

`ifdef TOP_LEVEL
  localparam int MINIMUM_RESET = 8;
  localparam int HELD_LOW = 8;

  logic [127:0] s_model_tdata = '0;
  logic         s_model_tvalid = 1'b0;
  logic         s_model_tlast = 1'b0;
  wire          s_model_tready;
  logic [127:0] s_feat_tdata = '0;
  logic         s_feat_tvalid = 1'b0;
  logic         s_feat_tlast = 1'b0;
  logic [0:0]   s_feat_tuser = '0;
  wire          s_feat_tready;
  wire  [63:0]  m_score_tdata;
  wire          m_score_tvalid;
  wire          m_score_tlast;
  wire  [0:0]   m_score_tuser;
  logic         m_score_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [19:0]  scan_out;

  tree_scorer dut (
    .core_clk(clk), .core_rst_n(rst_n),
    .s_model_tdata, .s_model_tvalid, .s_model_tlast, .s_model_tready,
    .s_feat_tdata, .s_feat_tvalid, .s_feat_tlast, .s_feat_tuser, .s_feat_tready,
    .m_score_tdata, .m_score_tvalid, .m_score_tlast, .m_score_tuser, .m_score_tready,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en(1'b0), .scan_in(20'd0), .scan_out
  );

  localparam int CONTROL_OUTPUTS = 7;

  function automatic void check_outputs();
    expect_known("s_model_tready", s_model_tready);
    expect_known("s_feat_tready", s_feat_tready);
    expect_known("m_score_tvalid", m_score_tvalid);
    expect_known("m_score_tlast", m_score_tlast);
    expect_known("m_score_tuser", m_score_tuser);
    expect_known("reg_ack", reg_ack);
    // the read data is 0 whenever no acknowledge is given
    if (reg_ack === 1'b0) begin
      expect_known("reg_rdata", reg_rdata);
      if (reg_rdata !== 32'd0 && !$isunknown(reg_rdata)) begin
        failures++;
        $display("FAIL reg_rdata = %h while reg_ack is low, at %t", reg_rdata, $realtime);
      end
    end else begin
      outputs_checked++;
    end
  endfunction

  // the four gated outputs stay low through the reset and its first cycles
  function automatic void check_held();
    string when = in_reset ? "during reset" : $sformatf("in cycle %0d after reset", released_cycles);
    expect_low("s_model_tready", s_model_tready, when);
    expect_low("s_feat_tready", s_feat_tready, when);
    expect_low("m_score_tvalid", m_score_tvalid, when);
    expect_low("reg_ack", reg_ack, when);
  endfunction

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    @(negedge clk);
    reg_req = 1'b0;
    for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 16) begin
        failures++;
        $display("FAIL no reg_ack for the read of %h", address);
        return;
      end
      @(negedge clk);
    end
    data = reg_rdata;
  endtask

  task automatic send_model();
    for (int beat = 0; beat < 32; beat++) begin
      @(negedge clk);
      s_model_tvalid = 1'b1;
      s_model_tdata = {4{leaf_record()}};
      s_model_tlast = beat == 31;
      @(posedge clk);
      while (s_model_tready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    s_model_tvalid = 1'b0;
    s_model_tlast = 1'b0;
  endtask

  task automatic send_document();
    for (int beat = 0; beat < 16; beat++) begin
      @(negedge clk);
      s_feat_tvalid = 1'b1;
      s_feat_tdata = {4{32'(beat * 16'h0101)}};
      s_feat_tlast = beat == 15;
      s_feat_tuser = beat == 15;
      @(posedge clk);
      while (s_feat_tready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    s_feat_tvalid = 1'b0;
    s_feat_tlast = 1'b0;
    s_feat_tuser = '0;
  endtask

  task automatic traffic();
    logic [31:0] data;
    int waited = 0;

    repeat (HELD_LOW + 1) @(negedge clk);
    register_read(12'h000, data);
    if (data !== 32'h5547_5453) begin
      failures++;
      $display("FAIL ID reads %h", data);
    end
    send_model();
    send_document();
    $display("traffic: a model of one tree and one document that ends its job");

    @(negedge clk);
    m_score_tready = 1'b1;
    while (m_score_tvalid !== 1'b1 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      failures++;
      $display("FAIL no score within %0d cycles", TIMEOUT);
    end else if (m_score_tdata !== 64'(LEAF) || m_score_tlast !== 1'b1 || m_score_tuser !== 1'b0) begin
      failures++;
      $display("FAIL score beat %h last %b user %b, expected %h last 1 user 0",
               m_score_tdata, m_score_tlast, m_score_tuser, 64'(LEAF));
    end else begin
      $display("traffic: score %0d with tag 0 after %0d cycles", LEAF, waited);
    end
    repeat (20) @(negedge clk);
  endtask

`else
  localparam int MINIMUM_RESET = 4;
  localparam int HELD_LOW = 0;

  logic         bc_valid = 1'b0;
  logic         bc_slot = 1'b0;
  logic [4:0]   bc_group = '0;
  logic [127:0] bc_record = '0;
  logic         bc_last = 1'b0;
  logic         ctl_pass_start = 1'b0;
  logic         ctl_join = 1'b0;
  logic [6:0]   ctl_trees = '0;
  wire          st_tree_done;
  wire          st_pass_done;
  logic         fw_valid = 1'b0;
  logic [4:0]   fw_doc = '0;
  logic [4:0]   fw_entry = '0;
  logic [63:0]  fw_data = '0;
  wire          sc_valid;
  logic         sc_ready = 1'b0;
  wire  [4:0]   sc_doc;
  wire  [31:0]  sc_score;
  wire          sc_error;
  wire  [3:0]   scan_out;

  score_cluster dut (
    .core_clk(clk), .core_rst_n(rst_n),
    .bc_valid, .bc_slot, .bc_group, .bc_record, .bc_last,
    .ctl_pass_start, .ctl_join, .ctl_trees, .st_tree_done, .st_pass_done,
    .fw_valid, .fw_doc, .fw_entry, .fw_data,
    .sc_valid, .sc_ready, .sc_doc, .sc_score, .sc_error,
    .scan_en(1'b0), .scan_in(4'd0), .scan_out
  );

  localparam int CONTROL_OUTPUTS = 4;

  function automatic void check_outputs();
    expect_known("st_tree_done", st_tree_done);
    expect_known("st_pass_done", st_pass_done);
    expect_known("sc_valid", sc_valid);
    expect_known("sc_error", sc_error);
  endfunction

  function automatic void check_held();
  endfunction

`define WAIT_HIGH(signal) \
    for (int waited = 0; signal !== 1'b1; waited++) begin \
      if (waited == TIMEOUT) begin \
        failures++; \
        $display("FAIL no %s within %0d cycles", `"signal`", TIMEOUT); \
        break; \
      end \
      @(posedge clk); \
    end

  task automatic traffic();
    for (int group = 0; group < 32; group++) begin
      @(negedge clk);
      bc_valid = 1'b1;
      bc_slot = 1'b0;
      bc_group = 5'(group);
      bc_record = {4{leaf_record()}};
      bc_last = group == 31;
    end
    for (int entry = 0; entry < 32; entry++) begin
      @(negedge clk);
      bc_valid = 1'b0;
      bc_last = 1'b0;
      fw_valid = 1'b1;
      fw_doc = '0;
      fw_entry = 5'(entry);
      fw_data = {8{8'(entry)}};
    end
    @(negedge clk);
    fw_valid = 1'b0;
    repeat (2) @(negedge clk);
    ctl_pass_start = 1'b1;
    ctl_join = 1'b1;
    ctl_trees = 7'd1;
    @(negedge clk);
    ctl_pass_start = 1'b0;
    $display("traffic: one tree broadcast, one document written, a pass of one tree started");

    `WAIT_HIGH(st_pass_done)
    @(negedge clk);
    sc_ready = 1'b1;
    @(negedge clk);
    sc_ready = 1'b0;
    `WAIT_HIGH(sc_valid)
    if (sc_valid === 1'b1) begin
      if (sc_doc !== 5'd0 || sc_score !== 32'(LEAF) || sc_error !== 1'b0) begin
        failures++;
        $display("FAIL score of document %0d is %0d with error %b, expected document 0, %0d, no error",
                 sc_doc, sc_score, sc_error, LEAF);
      end else begin
        $display("traffic: score %0d for document 0", LEAF);
      end
    end
    repeat (20) @(negedge clk);
  endtask
`endif

  always @(negedge clk) begin
    if (in_reset || (watching && released_cycles < HELD_LOW)) check_held();
    if (watching) begin
      check_outputs();
      cycles_checked++;
    end
  end

  always @(posedge clk) if (watching) released_cycles++;

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // a few cycles from X, then the reset at its minimum length
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    #0.1 in_reset = 1'b1;
    repeat (MINIMUM_RESET) @(posedge clk);
    @(negedge clk);
    in_reset = 1'b0;
    rst_n = 1'b1;
    watching = 1'b1;
    $display("reset: held for %0d cycles", MINIMUM_RESET);

    traffic();

    foreach (unknown_count[name]) begin
      failures++;
      $display("FAIL unknown %s in %0d of %0d cycles, first in cycle %0d and last in cycle %0d after reset",
               name, unknown_count[name], cycles_checked, unknown_first[name], unknown_last[name]);
    end
    $display("checked: %0d cycles after reset, %0d control outputs each, %0d values", cycles_checked,
             CONTROL_OUTPUTS, outputs_checked);
    if (failures) $error("reset simulation: %0d failures", failures);
    else $display("reset simulation: every control output known after reset");
    $finish;
  end
endmodule
