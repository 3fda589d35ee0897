// Twiddle table of the specification, {imaginary, real}, conjugated for the inverse
module twiddle_rom (
  input  logic [4:0]  index,
  input  logic        inverse,
  output logic [31:0] twiddle
);

  logic signed [15:0] real_part;
  logic signed [15:0] imag_part;

  always_comb begin
    case (index)
      5'd0: begin
        real_part = 16'sd16384;
        imag_part = 16'sd0;
      end
      5'd1: begin
        real_part = 16'sd16305;
        imag_part = -16'sd1606;
      end
      5'd2: begin
        real_part = 16'sd16069;
        imag_part = -16'sd3196;
      end
      5'd3: begin
        real_part = 16'sd15679;
        imag_part = -16'sd4756;
      end
      5'd4: begin
        real_part = 16'sd15137;
        imag_part = -16'sd6270;
      end
      5'd5: begin
        real_part = 16'sd14449;
        imag_part = -16'sd7723;
      end
      5'd6: begin
        real_part = 16'sd13623;
        imag_part = -16'sd9102;
      end
      5'd7: begin
        real_part = 16'sd12665;
        imag_part = -16'sd10394;
      end
      5'd8: begin
        real_part = 16'sd11585;
        imag_part = -16'sd11585;
      end
      5'd9: begin
        real_part = 16'sd10394;
        imag_part = -16'sd12665;
      end
      5'd10: begin
        real_part = 16'sd9102;
        imag_part = -16'sd13623;
      end
      5'd11: begin
        real_part = 16'sd7723;
        imag_part = -16'sd14449;
      end
      5'd12: begin
        real_part = 16'sd6270;
        imag_part = -16'sd15137;
      end
      5'd13: begin
        real_part = 16'sd4756;
        imag_part = -16'sd15679;
      end
      5'd14: begin
        real_part = 16'sd3196;
        imag_part = -16'sd16069;
      end
      5'd15: begin
        real_part = 16'sd1606;
        imag_part = -16'sd16305;
      end
      5'd16: begin
        real_part = 16'sd0;
        imag_part = -16'sd16384;
      end
      5'd17: begin
        real_part = -16'sd1606;
        imag_part = -16'sd16305;
      end
      5'd18: begin
        real_part = -16'sd3196;
        imag_part = -16'sd16069;
      end
      5'd19: begin
        real_part = -16'sd4756;
        imag_part = -16'sd15679;
      end
      5'd20: begin
        real_part = -16'sd6270;
        imag_part = -16'sd15137;
      end
      5'd21: begin
        real_part = -16'sd7723;
        imag_part = -16'sd14449;
      end
      5'd22: begin
        real_part = -16'sd9102;
        imag_part = -16'sd13623;
      end
      5'd23: begin
        real_part = -16'sd10394;
        imag_part = -16'sd12665;
      end
      5'd24: begin
        real_part = -16'sd11585;
        imag_part = -16'sd11585;
      end
      5'd25: begin
        real_part = -16'sd12665;
        imag_part = -16'sd10394;
      end
      5'd26: begin
        real_part = -16'sd13623;
        imag_part = -16'sd9102;
      end
      5'd27: begin
        real_part = -16'sd14449;
        imag_part = -16'sd7723;
      end
      5'd28: begin
        real_part = -16'sd15137;
        imag_part = -16'sd6270;
      end
      5'd29: begin
        real_part = -16'sd15679;
        imag_part = -16'sd4756;
      end
      5'd30: begin
        real_part = -16'sd16069;
        imag_part = -16'sd3196;
      end
      5'd31: begin
        real_part = -16'sd16305;
        imag_part = -16'sd1606;
      end
    endcase
  end

  assign twiddle = {inverse ? -imag_part : imag_part, real_part};

endmodule
