// Twiddle multiply in three stages: two for the products, one for the sum,
// the rounding (+8192 >> 14) and the 16-bit saturation
module complex_multiplier (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [31:0] twiddle,
  output logic [31:0] product
);

  logic [31:0] real_real;
  logic [31:0] imag_imag;
  logic [31:0] real_imag;
  logic [31:0] imag_real;
  logic [31:0] sum_real;
  logic [31:0] sum_imag;

  multiplier_16x16 u_real_real (.clk(clk), .a(value[15:0]),  .b(twiddle[15:0]),  .product(real_real));
  multiplier_16x16 u_imag_imag (.clk(clk), .a(value[31:16]), .b(twiddle[31:16]), .product(imag_imag));
  multiplier_16x16 u_real_imag (.clk(clk), .a(value[15:0]),  .b(twiddle[31:16]), .product(real_imag));
  multiplier_16x16 u_imag_real (.clk(clk), .a(value[31:16]), .b(twiddle[15:0]),  .product(imag_real));

  assign sum_real = real_real - imag_imag + 32'd8192;
  assign sum_imag = real_imag + imag_real + 32'd8192;

  always_ff @(posedge clk) begin
    product[15:0] <= saturate(sum_real[31:14]);
    product[31:16] <= saturate(sum_imag[31:14]);
  end

  function automatic logic [15:0] saturate(input logic [17:0] wide);
    if ($signed(wide) > 18'sd32767) begin
      return 16'h7fff;
    end
    if ($signed(wide) < -18'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

endmodule
