module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_up,
  input  logic        load,
  input  logic [31:0] load_value,
  output logic [31:0] count
);

  logic [31:0] count_q;
  logic [7:0]  nibble_full;
  logic [7:0]  carry;
  logic [31:0] count_next;

  // The carry into each nibble comes from the nibbles below it that are all
  // ones, which keeps the step to a few gates at 1 GHz.
  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      nibble_full[nibble] = &count_q[4 * nibble +: 4];
    end
    carry[0] = 1'b1;
    for (int nibble = 1; nibble < 8; nibble++) begin
      carry[nibble] = carry[nibble - 1] & nibble_full[nibble - 1];
    end
    for (int nibble = 0; nibble < 8; nibble++) begin
      count_next[4 * nibble +: 4] = count_q[4 * nibble +: 4] + {3'd0, carry[nibble]};
    end
  end

  // the count wraps past its top instead of holding there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (load) begin
      count_q <= load_value;
    end else if (count_up) begin
      count_q <= count_next;
    end
  end

  assign count = count_q;

endmodule
