// Column pass kernel multiply of both lanes: sat16((c * K + 16384) >> 15) for the
// real and imaginary parts, three stages
module kernel_multiplier (
  input  logic        clk,
  input  logic [31:0] upper_in,
  input  logic [31:0] lower_in,
  input  logic [15:0] upper_coefficient,
  input  logic [15:0] lower_coefficient,
  output logic [31:0] upper_out,
  output logic [31:0] lower_out
);

  logic [3:0][31:0] product;
  logic [3:0][31:0] rounded;
  logic [3:0][15:0] result;

  multiplier_16x16 u_upper_real (.clk(clk), .a(upper_in[15:0]),  .b(upper_coefficient), .product(product[0]));
  multiplier_16x16 u_upper_imag (.clk(clk), .a(upper_in[31:16]), .b(upper_coefficient), .product(product[1]));
  multiplier_16x16 u_lower_real (.clk(clk), .a(lower_in[15:0]),  .b(lower_coefficient), .product(product[2]));
  multiplier_16x16 u_lower_imag (.clk(clk), .a(lower_in[31:16]), .b(lower_coefficient), .product(product[3]));

  for (genvar k = 0; k < 4; k++) begin : g_round
    assign rounded[k] = product[k] + 32'd16384;
    assign result[k] = saturate(rounded[k][31:15]);
  end

  always_ff @(posedge clk) begin
    upper_out <= {result[1], result[0]};
    lower_out <= {result[3], result[2]};
  end

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

endmodule
