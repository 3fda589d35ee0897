// Signed 16 x 16 multiplier in two pipeline stages
module multiplier_16x16 (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic signed [23:0] low_q;
  logic signed [23:0] high_q;

  // partial products of the low and high bytes of b
  always_ff @(posedge clk) begin
    low_q <= $signed(a) * $signed({1'b0, b[7:0]});
    high_q <= $signed(a) * $signed(b[15:8]);
  end

  always_ff @(posedge clk) begin
    product <= {high_q, 8'd0} + {{8{low_q[23]}}, low_q};
  end

endmodule
