// One tile engine: the input multiply and zero padding, a two-lane 64-point
// FFT pipe shared by four passes through the two tile buffers (row FFT, column
// FFT times the kernel, column IFFT, row IFFT), and the output in exposure order.
// Every port is registered on the engine's side.
module tile_engine
  import fec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  // tile control
  input  logic                          tile_start,
  output logic                          tile_done,
  output logic                          idle,

  // pixels in, two a beat
  input  logic                          pixel_valid,
  input  logic [63:0]                   pixel_data,
  output logic                          pixel_hold,

  // kernel coefficient writes
  input  logic                          kernel_valid,
  input  logic [10:0]                   kernel_index,
  input  logic [15:0]                   kernel_value,

  // exposure contributions out, two a beat
  output logic                          out_valid,
  output logic [31:0]                   out_data,
  output logic [5:0]                    out_row,
  output logic [4:0]                    out_pair,
  input  logic                          out_hold
);

  // chains are stitched after placement
  assign scan_out = '0;

  // The reset port is registered like every other input, so that its wide fan-out
  // starts at a flop; the top's reset is synchronous already.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The macro strobes are cleared from the first edge that sees rst_n low until the
  // registered reset has risen too, so that no macro is written in a reset or in the
  // cycle that the registered reset lags behind the port.
  logic macro_reset_n;

  assign macro_reset_n = rst_n & reset_n;

  // input port registers
  logic        tile_start_q;
  logic        pixel_valid_q;
  logic [63:0] pixel_data_q;
  logic        kernel_valid_q;
  logic [10:0] kernel_index_q;
  logic [15:0] kernel_value_q;
  logic        out_hold_q;

  // Cleared by rst_n itself, so that a transfer in the first cycle after rst_n
  // rises reaches the logic just as it leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start_q <= 1'b0;
      pixel_valid_q <= 1'b0;
      kernel_valid_q <= 1'b0;
      out_hold_q <= 1'b0;
    end
    else begin
      tile_start_q <= tile_start;
      pixel_valid_q <= pixel_valid;
      kernel_valid_q <= kernel_valid;
      out_hold_q <= out_hold;
    end
    pixel_data_q <= pixel_data;
    kernel_index_q <= kernel_index;
    kernel_value_q <= kernel_value;
  end

  // pass control
  logic        tile_begin;
  logic        pass_start;
  logic [1:0]  pass;
  logic        pass_running;
  logic        loading;
  logic        draining;
  logic        drain_start;
  logic        inverse;
  logic [3:0]  read_shift;
  logic [6:0]  exponent;
  logic        kernel_write;
  logic        last_beat;
  logic        pass_written;
  logic [14:0] magnitude_next;
  logic        finished;

  engine_control u_control (
    .clk            (clk),
    .rst_n            (reset_n),
    .tile_start     (tile_start_q),
    .pixel_valid    (pixel_valid_q),
    .kernel_valid   (kernel_valid_q),
    .last_beat      (last_beat),
    .pass_written   (pass_written),
    .magnitude_next (magnitude_next),
    .finished       (finished),
    .tile_begin     (tile_begin),
    .pass_start     (pass_start),
    .pass           (pass),
    .pass_running   (pass_running),
    .loading        (loading),
    .draining       (draining),
    .drain_start    (drain_start),
    .inverse        (inverse),
    .read_shift     (read_shift),
    .exponent       (exponent),
    .kernel_write   (kernel_write),
    .idle           (idle),
    .tile_done      (tile_done),
    .pixel_hold     (pixel_hold)
  );

  // clock gates of the units
  logic input_clk;
  logic pass_clk;
  logic kernel_clk;
  logic scale_clk;
  logic drain_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tile_begin | (pass_running && pass == 2'd0) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (tile_begin | pass_running | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      ((pass_running && pass == 2'd1) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      ((pass_running && pass == 2'd3) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (draining | drain_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // pixel input
  logic [3:0]   busy_macros;
  logic         load_request;
  logic [1:0]   load_macro;
  logic [7:0]   load_address;
  logic [127:0] load_data;
  logic [5:0]   rows_loaded;

  engine_input u_input (
    .clk          (input_clk),
    .rst_n          (reset_n),
    .start        (tile_begin),
    .loading      (loading),
    .pixel_valid  (pixel_valid_q),
    .pixel_data   (pixel_data_q),
    .busy_macros  (busy_macros),
    .load_request (load_request),
    .load_macro   (load_macro),
    .load_address (load_address),
    .load_data    (load_data),
    .rows_loaded  (rows_loaded),
    .last_beat    (last_beat)
  );

  // tile buffers
  logic [1:0]             read_request;
  logic [1:0]             read_buffer;
  logic [1:0][1:0]        read_macro;
  logic [1:0][7:0]        read_address;
  logic                   write_request;
  logic                   write_buffer;
  logic [1:0]             write_macro;
  logic [7:0]             write_address;
  logic [127:0]           write_data;
  logic                   drain_request;
  logic                   drain_parity;
  logic [7:0]             drain_address;
  logic [1:0][3:0][127:0] read_data;

  tile_buffers u_buffers (
    .clk           (clk),
    .rst_n         (reset_n),
    .macro_rst_n   (macro_reset_n),
    .scan_en       (scan_en),
    .read_request  (read_request),
    .read_buffer   (read_buffer),
    .read_macro    (read_macro),
    .read_address  (read_address),
    .write_request (write_request),
    .write_buffer  (write_buffer),
    .write_macro   (write_macro),
    .write_address (write_address),
    .write_data    (write_data),
    .load_request  (load_request),
    .load_macro    (load_macro),
    .load_address  (load_address),
    .load_data     (load_data),
    .drain_request (drain_request),
    .drain_parity  (drain_parity),
    .drain_address (drain_address),
    .read_data     (read_data)
  );

  // read side and pipe
  logic [4:0]  phase;
  logic        issue_valid;
  logic [31:0] pipe_in_upper;
  logic [31:0] pipe_in_lower;
  logic [31:0] pipe_upper;
  logic [31:0] pipe_lower;

  engine_read u_read (
    .clk          (pass_clk),
    .rst_n          (reset_n),
    .start        (pass_start),
    .pass         (pass),
    .read_shift   (read_shift),
    .rows_loaded  (rows_loaded),
    .read_request (read_request),
    .read_buffer  (read_buffer),
    .read_macro   (read_macro),
    .read_address (read_address),
    .busy_macros  (busy_macros),
    .read_data    (read_data),
    .phase        (phase),
    .issue_valid  (issue_valid),
    .upper        (pipe_in_upper),
    .lower        (pipe_in_lower)
  );

  fft_pipe u_pipe (
    .clk       (pass_clk),
    .phase     (phase),
    .inverse   (inverse),
    .upper_in  (pipe_in_upper),
    .lower_in  (pipe_in_lower),
    .upper_out (pipe_upper),
    .lower_out (pipe_lower)
  );

  // kernel
  logic        kernel_read;
  logic [15:0] upper_coefficient;
  logic [15:0] lower_coefficient;
  logic [31:0] kernel_upper;
  logic [31:0] kernel_lower;

  kernel_store u_kernel (
    .clk               (clk),
    .rst_n             (reset_n),
    .macro_rst_n       (macro_reset_n),
    .scan_en           (scan_en),
    .write_valid       (kernel_write),
    .write_index       (kernel_index_q),
    .write_value       (kernel_value_q),
    .read_start        (pass_start),
    .read_valid        (kernel_read),
    .upper_coefficient (upper_coefficient),
    .lower_coefficient (lower_coefficient)
  );

  kernel_multiplier u_kernel_multiply (
    .clk               (kernel_clk),
    .upper_in          (pipe_upper),
    .lower_in          (pipe_lower),
    .upper_coefficient (upper_coefficient),
    .lower_coefficient (lower_coefficient),
    .upper_out         (kernel_upper),
    .lower_out         (kernel_lower)
  );

  // output scaling
  logic [15:0] scaled_upper;
  logic [15:0] scaled_lower;

  output_scaler u_scale (
    .clk       (scale_clk),
    .exponent  (exponent),
    .upper_in  (pipe_upper[15:0]),
    .lower_in  (pipe_lower[15:0]),
    .upper_out (scaled_upper),
    .lower_out (scaled_lower)
  );

  // write side
  logic [6:0] rows_written;

  engine_write u_write (
    .clk            (pass_clk),
    .rst_n            (reset_n),
    .start          (pass_start),
    .pass           (pass),
    .issue_valid    (issue_valid),
    .pipe_upper     (pipe_upper),
    .pipe_lower     (pipe_lower),
    .kernel_upper   (kernel_upper),
    .kernel_lower   (kernel_lower),
    .scaled_upper   (scaled_upper),
    .scaled_lower   (scaled_lower),
    .kernel_read    (kernel_read),
    .write_request  (write_request),
    .write_buffer   (write_buffer),
    .write_macro    (write_macro),
    .write_address  (write_address),
    .write_data     (write_data),
    .magnitude_next (magnitude_next),
    .pass_written   (pass_written),
    .rows_written   (rows_written)
  );

  // output
  engine_output u_output (
    .clk            (clk),
    .drain_clk      (drain_clk),
    .rst_n            (reset_n),
    .start          (drain_start),
    .active         (draining),
    .rows_written   (rows_written),
    .hold           (out_hold_q),
    .writer_request (write_request && !write_buffer),
    .writer_parity  (write_macro[1]),
    .drain_request  (drain_request),
    .drain_parity   (drain_parity),
    .drain_address  (drain_address),
    .read_data      (read_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_row        (out_row),
    .out_pair       (out_pair),
    .finished       (finished)
  );

  // the datapath is built for two lanes
  always_ff @(posedge clk) begin
    assert (LANES == 2)
    else $error("tile engine: LANES = %0d is not built", LANES);
  end

endmodule
