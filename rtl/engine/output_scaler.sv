// Row IFFT output scaling of both lanes' real parts by 2^exponent, rounding
// half up when the exponent is negative, then clamping to [0, 65535]. A right
// shift by k is done as a shift by k - 1 and then (value + 1) >> 1, which rounds
// the same way. The shift settings are registered from the exponent, which holds
// through the pass.
module output_scaler (
  input  logic        clk,
  input  logic [6:0]  exponent,
  input  logic [15:0] upper_in,
  input  logic [15:0] lower_in,
  output logic [15:0] upper_out,
  output logic [15:0] lower_out
);

  // shift settings; right shifts past 16 give 0 like a shift by 17
  logic       left_q;
  logic [3:0] left_shift_q;
  logic [4:0] right_shift_q;

  always_ff @(posedge clk) begin
    left_q <= !exponent[6];
    left_shift_q <= exponent[3:0];
    right_shift_q <= ($signed(exponent) < -7'sd17) ? 5'd16 : 5'(-exponent) - 5'd1;
  end

  logic [1:0][15:0] value;
  logic [1:0][15:0] result;

  assign value[0] = upper_in;
  assign value[1] = lower_in;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic [28:0] extended;
    logic [28:0] shifted_q;
    logic [28:0] rounded;

    // shift
    assign extended = {{13{value[k][15]}}, value[k]};

    always_ff @(posedge clk) begin
      if (left_q) begin
        shifted_q <= extended << left_shift_q;
      end
      else begin
        shifted_q <= 29'($signed(extended) >>> right_shift_q);
      end
    end

    // rounding and clamp
    assign rounded = left_q ? shifted_q : 29'($signed(shifted_q + 29'd1) >>> 1);
    assign result[k] = clamp(rounded);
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
