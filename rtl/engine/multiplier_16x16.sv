// 16 x 16 multiplier in two pipeline stages: four 16 x 4 partial products, then
// their sum; signed operands, or unsigned ones with SIGNED = 0
module multiplier_16x16 #(
  parameter bit SIGNED = 1'b1
) (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic signed [16:0]      multiplicand;
  logic [3:0][21:0]        part_q;
  logic [3:0][31:0]        aligned;

  assign multiplicand = {SIGNED & a[15], a};

  // partial products of the nibbles of b, the top one signed
  for (genvar k = 0; k < 4; k++) begin : g_part
    logic signed [4:0] nibble;

    assign nibble = {(k == 3) && SIGNED && b[15], b[4*k +: 4]};

    always_ff @(posedge clk) begin
      part_q[k] <= 22'(multiplicand * nibble);
    end

    assign aligned[k] = 32'({{10{part_q[k][21]}}, part_q[k]} << (4 * k));
  end

  always_ff @(posedge clk) begin
    product <= aligned[0] + aligned[1] + aligned[2] + aligned[3];
  end

endmodule
