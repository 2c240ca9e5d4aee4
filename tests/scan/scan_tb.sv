`timescale 1ns/10ps

package scan_watch;
  bit active;
  int watched;
  int rises;
endpackage

// bound into every SRAM model; an enable that leaves 0 while the window is open counts
module enable_watch (input logic [1:0] enables);
  initial scan_watch::watched++;

  always @(enables or scan_watch::active) begin
    if (scan_watch::active && enables !== 2'b00) begin
      scan_watch::rises++;
      if (scan_watch::rises <= 10) $display("FAIL enable %m = %b at %t", enables, $realtime);
    end
  end
endmodule

bind fakeregfile_128x64 enable_watch u_enable_watch (.enables({ren_in, wen_in}));
bind fakeregfile_64x64 enable_watch u_enable_watch (.enables({ren_in, wen_in}));
`ifdef TOP_LEVEL
bind fakeram7_2048x39 enable_watch u_enable_watch (.enables({ce_in, we_in}));
`endif

module scan_tb;
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef TOP_LEVEL
  tree_scorer dut (
    .core_clk(clk), .core_rst_n(rst_n),
    .s_model_tdata('0), .s_model_tvalid(1'b0), .s_model_tlast(1'b0), .s_model_tready(),
    .s_feat_tdata('0), .s_feat_tvalid(1'b0), .s_feat_tlast(1'b0), .s_feat_tuser(1'b0), .s_feat_tready(),
    .m_score_tdata(), .m_score_tvalid(), .m_score_tlast(), .m_score_tuser(), .m_score_tready(1'b0),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(), .reg_rdata(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  score_cluster dut (
    .core_clk(clk), .core_rst_n(rst_n),
    .bc_valid(1'b0), .bc_slot(1'b0), .bc_group('0), .bc_record('0), .bc_last(1'b0),
    .ctl_pass_start(1'b0), .ctl_join(1'b0), .ctl_trees('0), .st_tree_done(), .st_pass_done(),
    .fw_valid(1'b0), .fw_doc('0), .fw_entry('0), .fw_data('0),
    .sc_valid(), .sc_ready(1'b0), .sc_doc(), .sc_score(), .sc_error(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  int longest;
  int cycles;
  bit sent [CHAINS][];
  logic seen [CHAINS][];
  logic [31:0] lfsr [CHAINS];

  function automatic int measure(int chain, output bit invert);
    for (int delay = 1; delay <= cycles - MARGIN / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          if (seen[chain][t] !== (sent[chain][t - delay] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          invert = polarity[0];
          return delay;
        end
      end
    end
    invert = 1'b0;
    return -1;
  endfunction

  initial begin
    static int failures = 0;

    $timeformat(-9, 1, " ns", 0);
    longest = 0;
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = longest + MARGIN;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) | 32'h1;
    end

    // functional reset, then release before the shift
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    scan_en = 1'b1;
    #1 scan_watch::active = 1'b1;
    $display("shift: %0d chains, %0d cycles at %.1f ns, %0d SRAM models watched",
             CHAINS, cycles, PERIOD, scan_watch::watched);

    // the output is sampled at the falling edge, just before the next input bit
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      foreach (seen[chain]) seen[chain][t] = scan_out[chain];
      foreach (lfsr[chain]) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][t] = lfsr[chain][0];
      end
    end
    scan_watch::active = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit invert;
      int delay;
      delay = measure(chain, invert);
      if (delay == LENGTH[chain] && invert == INVERT[chain]) begin
        $display("chain %0d: out after %0d cycles, %s", chain, delay, invert ? "inverted" : "true");
      end else begin
        failures++;
        if (delay < 0)
          $display("FAIL chain %0d: no delay matches, expected %0d cycles", chain, LENGTH[chain]);
        else
          $display("FAIL chain %0d: out after %0d cycles %s, expected %0d %s", chain, delay,
                   invert ? "inverted" : "true", LENGTH[chain], INVERT[chain] ? "inverted" : "true");
      end
    end
    if (scan_watch::rises) begin
      failures++;
      $display("FAIL enables: %0d changes away from 0 during the shift", scan_watch::rises);
    end
    if (scan_watch::watched == 0) begin
      failures++;
      $display("FAIL enables: no SRAM model was watched");
    end

    if (failures) $error("scan shift: %0d failures", failures);
    else $display("scan shift: every chain and enable as expected");
    $finish;
  end
endmodule
