// tile_engine: the kernel multiplier's clock gate held open in mission mode (its test enable
// inverted). The harness runs the multiplier twice on the same inputs, once behind the gate
// as in tile_engine and once on the free clock as the mutant has it, beside the real pass
// control and write side. engine_write reads the multiplier only in the column pass and only
// under its collected valid (the hold registers, the word's write request and the block-shift
// OR), so the two must agree there and nowhere else. The gate is open in every cycle of the
// column pass, and a valid in that pass comes three cycles after the pipe's output in the same
// pass, so the three stages loaded in the same cycles. With EVERY_PASS the outputs are claimed
// equal under the collected valid of every pass, which must be refuted in the row pass.
//
// What the harness takes from the rest of the engine:
// * the first cycle is in reset, and the engine's units share its registered reset;
// * tile_start comes only while the engine is idle, as the port requires, and the pixel and
//   coefficient ports are quiet, which the multiplier and the pass sequence do not read;
// * the pipe's output, the coefficients, the issue line and the scaler's output are free.
module kernel_clock_open #(
  parameter bit EVERY_PASS = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tile_start,
  input  logic        last_beat,
  input  logic        finished,
  input  logic        issue_valid,
  input  logic [31:0] pipe_upper,
  input  logic [31:0] pipe_lower,
  input  logic [15:0] upper_coefficient,
  input  logic [15:0] lower_coefficient,
  input  logic [15:0] scaled_upper,
  input  logic [15:0] scaled_lower
);

  logic        tile_begin;
  logic        pass_start;
  logic [1:0]  pass;
  logic        pass_running;
  logic        pass_written;
  logic [14:0] magnitude_next;
  logic        pass_clk;
  logic        kernel_clk;
  logic [31:0] kernel_upper;
  logic [31:0] kernel_lower;
  logic [31:0] open_upper;
  logic [31:0] open_lower;

  engine_control u_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_start     (tile_start),
    .pixel_valid    (1'b0),
    .kernel_valid   (1'b0),
    .last_beat      (last_beat),
    .pass_written   (pass_written),
    .magnitude_next (magnitude_next),
    .finished       (finished),
    .tile_begin     (tile_begin),
    .pass_start     (pass_start),
    .pass           (pass),
    .pass_running   (pass_running),
    .loading        (),
    .draining       (),
    .drain_start    (),
    .inverse        (),
    .read_shift     (),
    .exponent       (),
    .kernel_write   (),
    .idle           (),
    .tile_done      (),
    .pixel_hold     ()
  );

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (tile_begin | pass_running | !reset_n),
    .test_enable (1'b0),
    .gated_clk   (pass_clk)
  );

  clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      ((pass_running && pass == 2'd1) | !reset_n),
    .test_enable (1'b0),
    .gated_clk   (kernel_clk)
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

  kernel_multiplier u_open_multiply (
    .clk               (clk),
    .upper_in          (pipe_upper),
    .lower_in          (pipe_lower),
    .upper_coefficient (upper_coefficient),
    .lower_coefficient (lower_coefficient),
    .upper_out         (open_upper),
    .lower_out         (open_lower)
  );

  engine_write u_write (
    .clk            (pass_clk),
    .rst_n          (reset_n),
    .start          (pass_start),
    .pass           (pass),
    .issue_valid    (issue_valid),
    .pipe_upper     (pipe_upper),
    .pipe_lower     (pipe_lower),
    .kernel_upper   (kernel_upper),
    .kernel_lower   (kernel_lower),
    .scaled_upper   (scaled_upper),
    .scaled_lower   (scaled_lower),
    .kernel_read    (),
    .write_request  (),
    .write_buffer   (),
    .write_macro    (),
    .write_address  (),
    .write_data     (),
    .magnitude_next (magnitude_next),
    .pass_written   (pass_written),
    .rows_written   ()
  );

  // checks begin after the first reset
  logic started = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset_n)
      reset_done <= 1'b1;
  end

  always @(posedge clk) begin
    if (!started)
      assume (!reset_n);
    assume (!(tile_start && u_control.state_q != 3'd0));

    if (started && reset_done && reset_n) begin
      if ((pass == 2'd1 || EVERY_PASS) && u_write.valid)
        assert (kernel_upper == open_upper && kernel_lower == open_lower);
    end
  end

endmodule
