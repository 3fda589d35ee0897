// Each module compares an expression of the RTL with a copy whose bit BIT is forced; same
// is 1 when the change cannot reach what the RTL keeps of the expression.

// complex_multiplier: only bits 31:14 of the rounding sum are kept
module rounding_sum #(
  parameter int BIT = 3
) (
  input  logic [31:0] difference,
  output logic        same
);

  logic [31:0] sum;
  logic [31:0] changed;

  assign sum = difference + 32'd8192;
  assign changed = (difference ^ (32'd1 << BIT)) + 32'd8192;
  assign same = sum[31:14] == changed[31:14];

endmodule

// kernel_store: the folded pair of a frequency above 16, with bit BIT of 32 - f held at 0
module folded_pair #(
  parameter int BIT = 4
) (
  input  logic [4:0] frequency,
  output logic       same
);

  logic [4:0] difference;
  logic [4:0] pair;
  logic [4:0] changed;

  assign difference = 5'(6'd32 - 6'(frequency));
  assign pair = (frequency <= 5'd16) ? frequency : difference;
  assign changed = (frequency <= 5'd16) ? frequency : (difference & ~(5'd1 << BIT));
  assign same = pair == changed;

endmodule
