`timescale 1ns/10ps

// Each memory clock pin is checked as a control output: once the reset has
// ended, it must be known while the core clock is high, when a gate passes it.
module gated_clock_check (
  input logic clock
);

  always @(posedge reset_tb.clk) begin
    #0.1;
    if (reset_tb.watching) reset_tb.expect_known($sformatf("%m"), {31'd0, clock});
  end

endmodule

bind fakeregfile_128x64 gated_clock_check u_read_clock_known (.clock(rclk));
bind fakeregfile_128x64 gated_clock_check u_write_clock_known (.clock(wclk));
bind fakeregfile_64x64 gated_clock_check u_read_clock_known (.clock(rclk));
bind fakeregfile_64x64 gated_clock_check u_write_clock_known (.clock(wclk));
bind fakeram7_2048x39 gated_clock_check u_clock_known (.clock(clk));
