// The WRITE_DROPPED change over nets of the base. The flag register's only
// output is inverted, as on every scan flop of the base.
module write_dropped_change (
  input  logic write,
  input  logic write_idle,
  input  logic word_base,
  input  logic word_upper_one,
  input  logic word_low_two,
  input  logic write_middle_zero,
  input  logic word_top_zero,
  input  logic word_three,
  input  logic word_two,
  input  logic wdata_twelve,
  input  logic reset_n,
  input  logic read_pending,
  input  logic read_status,
  input  logic ecc_double,
  input  logic step_bound,
  input  logic model_format,
  input  logic feat_format,
  input  logic flag_qn,
  output logic flag_d,
  output logic rdata12_term,
  output logic rdata13_term
);

  logic flag;

  assign flag = ~flag_qn;

  // a write to BASE_SCORE (5) or NEXT_TAG (6) while busy, and a clear of bit 12
  logic drop;
  logic clear;

  assign drop = write & ~write_idle & (word_base | (word_upper_one & word_low_two));
  assign clear = write_middle_zero & word_top_zero & ~word_three & ~word_two & word_low_two & wdata_twelve;
  assign flag_d = reset_n & (drop | (flag & ~clear));

  // STATUS bits 12 and 13 on a STATUS read
  logic status_read;
  logic error;

  assign status_read = read_pending & read_status;
  assign error = flag | ecc_double | step_bound | model_format | feat_format;
  assign rdata12_term = status_read & flag;
  assign rdata13_term = status_read & error;

endmodule
