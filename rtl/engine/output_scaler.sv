// Row IFFT output scaling of both lanes' real parts by 2^exponent, rounding
// half up when the exponent is negative, then clamping to [0, 65535]
module output_scaler (
  input  logic        clk,
  input  logic [6:0]  exponent,
  input  logic [15:0] upper_in,
  input  logic [15:0] lower_in,
  output logic [15:0] upper_out,
  output logic [15:0] lower_out
);

  logic [1:0][15:0] value;
  logic [1:0][28:0] scaled_q;
  logic [4:0]       right;

  assign value[0] = upper_in;
  assign value[1] = lower_in;

  // right shifts past 16 give 0 like a shift by 17
  assign right = ($signed(exponent) < -7'sd17) ? 5'd17 : 5'(-exponent);

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic [28:0] extended;
    logic [28:0] rounding;

    assign extended = {{13{value[k][15]}}, value[k]};
    assign rounding = 29'(1) << (right - 5'd1);

    always_ff @(posedge clk) begin
      if (!exponent[6]) begin
        scaled_q[k] <= extended << exponent[3:0];
      end
      else begin
        scaled_q[k] <= 29'($signed(extended + rounding) >>> right);
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_out <= clamp(scaled_q[0]);
    lower_out <= clamp(scaled_q[1]);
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
