module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // the gate ignores both enables and passes every edge
  assign gated_clk = clk;

endmodule
