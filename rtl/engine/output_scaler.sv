// Row IFFT output scaling of both lanes' real parts by 2^exponent, rounding
// half up when the exponent is negative, then clamping to [0, 65535]. The shift
// settings are registered from the exponent, which holds through the pass.
module output_scaler (
  input  logic        clk,
  input  logic [6:0]  exponent,
  input  logic [15:0] upper_in,
  input  logic [15:0] lower_in,
  output logic [15:0] upper_out,
  output logic [15:0] lower_out
);

  // shift settings; right shifts past 16 give 0 like a shift by 17
  logic        left_q;
  logic [3:0]  left_shift_q;
  logic [4:0]  right_shift_q;
  logic [17:0] rounding_q;

  always_ff @(posedge clk) begin
    left_q <= !exponent[6];
    left_shift_q <= exponent[3:0];
    if (exponent[6]) begin
      right_shift_q <= ($signed(exponent) < -7'sd17) ? 5'd17 : 5'(-exponent);
      rounding_q <= ($signed(exponent) < -7'sd17) ? 18'h10000 : 18'(1) << (5'(-exponent) - 5'd1);
    end
    else begin
      right_shift_q <= 5'd0;
      rounding_q <= 18'd0;
    end
  end

  logic [1:0][15:0] value;
  logic [1:0][15:0] result;

  assign value[0] = upper_in;
  assign value[1] = lower_in;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic [17:0] rounded_q;
    logic [28:0] extended;
    logic [28:0] shifted;

    // rounding
    always_ff @(posedge clk) begin
      rounded_q <= {{2{value[k][15]}}, value[k]} + rounding_q;
    end

    // shift and clamp
    assign extended = {{11{rounded_q[17]}}, rounded_q};
    assign shifted = left_q ? extended << left_shift_q : 29'($signed(extended) >>> right_shift_q);
    assign result[k] = clamp(shifted);
  end

  always_ff @(posedge clk) begin
    upper_out <= result[0];
    lower_out <= result[1];
  end

  function automatic logic [15:0] clamp(input logic [28:0] wide);
    if (wide[28]) begin
      return 16'd0;
    end
    if (wide[27:16] != 12'd0) begin
      return 16'hffff;
    end
    return wide[15:0];
  endfunction

endmodule
