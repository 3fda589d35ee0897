// Write side of the passes. The pipe delivers (V[f], V[f+32]) with
// f = bitrev5(t), so two slot times give the four points {g, g+16, g+32, g+48}
// (g = bitrev4(t/2)) that make one word of the destination's layout; the row IFFT
// gathers eight real outputs {g + 8s} (g = bitrev3(t/4)) over four slot times. The
// block-shift OR of everything a pass writes is kept here, and a valid line of the
// read-to-write latency tells which slots carry a transform.
module engine_write (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [1:0]   pass,
  input  logic         issue_valid,

  input  logic [31:0]  pipe_upper,
  input  logic [31:0]  pipe_lower,
  input  logic [31:0]  kernel_upper,
  input  logic [31:0]  kernel_lower,
  input  logic [15:0]  scaled_upper,
  input  logic [15:0]  scaled_lower,
  output logic         kernel_read,

  output logic         write_request,
  output logic         write_buffer,
  output logic [1:0]   write_macro,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  output logic [14:0]  magnitude_next,
  output logic         pass_written,
  output logic [6:0]   rows_written
);

  localparam logic [1:0] PASS_ROWS = 2'd0;
  localparam logic [1:0] PASS_COLUMNS = 2'd1;
  localparam logic [1:0] PASS_INVERSE_ROWS = 2'd3;
  localparam int PIPE_LATENCY = 42;
  localparam int KERNEL_LEAD = 4;

  // valid line from the read side to the pipe output, then per post-stage
  logic [PIPE_LATENCY-1:0] valid_q;
  logic [2:0]              kernel_valid_q;
  logic [1:0]              scale_valid_q;
  logic                    pipe_valid;

  assign pipe_valid = valid_q[PIPE_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      kernel_valid_q <= 3'd0;
      scale_valid_q <= 2'd0;
    end
    else begin
      valid_q <= {valid_q[PIPE_LATENCY-2:0], issue_valid};
      kernel_valid_q <= {kernel_valid_q[1:0], pipe_valid && pass == PASS_COLUMNS};
      scale_valid_q <= {scale_valid_q[0], pipe_valid && pass == PASS_INVERSE_ROWS};
    end
  end

  assign kernel_read = valid_q[PIPE_LATENCY-KERNEL_LEAD-1] && pass == PASS_COLUMNS;

  // collected stream
  logic        valid;
  logic [31:0] upper;
  logic [31:0] lower;

  always_comb begin
    case (pass)
      PASS_COLUMNS: begin
        valid = kernel_valid_q[2];
        upper = kernel_upper;
        lower = kernel_lower;
      end
      PASS_INVERSE_ROWS: begin
        valid = scale_valid_q[1];
        upper = {16'd0, scaled_upper};
        lower = {16'd0, scaled_lower};
      end
      default: begin
        valid = pipe_valid;
        upper = pipe_upper;
        lower = pipe_lower;
      end
    endcase
  end

  // slot time and vector of the collected stream
  logic [4:0] time_q;
  logic [5:0] vector_q;
  logic [5:0] last_vector;

  assign last_vector = (pass == PASS_ROWS) ? 6'd43 : 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      time_q <= 5'd0;
      vector_q <= 6'd0;
    end
    else if (valid) begin
      time_q <= time_q + 5'd1;
      if (time_q == 5'd31) begin
        vector_q <= vector_q + 6'd1;
      end
    end
  end

  // held points
  logic [2:0][31:0] hold_q;

  always_ff @(posedge clk) begin
    if (valid) begin
      if (pass == PASS_INVERSE_ROWS) begin
        if (time_q[1:0] != 2'd3) begin
          hold_q[time_q[1:0]] <= {lower[15:0], upper[15:0]};
        end
      end
      else if (!time_q[0]) begin
        hold_q[0] <= upper;
        hold_q[1] <= lower;
      end
    end
  end

  // words
  logic [3:0] group4;
  logic [2:0] group8;

  assign group4 = {time_q[1], time_q[2], time_q[3], time_q[4]};
  assign group8 = {time_q[2], time_q[3], time_q[4]};

  always_comb begin
    if (pass == PASS_INVERSE_ROWS) begin
      // output row R, macro 2 (R mod 2) + g mod 2, word 4 (R / 2) + g / 2
      write_request = valid && time_q[1:0] == 2'd3;
      write_buffer = 1'b0;
      write_macro = {vector_q[0], group8[0]};
      write_address = {1'b0, vector_q[5:1], group8[2:1]};
      write_data = {lower[15:0], hold_q[1][31:16], hold_q[2][31:16], hold_q[0][31:16],
                    upper[15:0], hold_q[1][15:0], hold_q[2][15:0], hold_q[0][15:0]};
    end
    else begin
      // row-major (pass 1) or column-major words: vector v, macro v / 16, word 16 (v mod 16) + g
      write_request = valid && time_q[0];
      write_buffer = pass != PASS_COLUMNS;
      write_macro = vector_q[5:4];
      write_address = {vector_q[3:0], group4};
      write_data = {lower, hold_q[1], upper, hold_q[0]};
    end
  end

  assign pass_written = write_request && time_q == 5'd31 && vector_q == last_vector;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rows_written <= 7'd0;
    end
    else if (write_request && time_q == 5'd31 && pass == PASS_INVERSE_ROWS) begin
      rows_written <= rows_written + 7'd1;
    end
  end

  // block shift: OR of the magnitudes, p or -p - 1
  logic [14:0] magnitude_q;
  logic [14:0] magnitude;

  assign magnitude = part_magnitude(upper[15:0]) | part_magnitude(upper[31:16])
                     | part_magnitude(lower[15:0]) | part_magnitude(lower[31:16]);
  assign magnitude_next = (valid && pass != PASS_INVERSE_ROWS) ? magnitude_q | magnitude : magnitude_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      magnitude_q <= 15'd0;
    end
    else begin
      magnitude_q <= magnitude_next;
    end
  end

  function automatic logic [14:0] part_magnitude(input logic [15:0] part);
    return part[15] ? ~part[14:0] : part[14:0];
  endfunction

endmodule
