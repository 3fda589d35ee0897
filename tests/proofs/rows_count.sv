// engine_write: write_request left out of the count of rows written, so the count steps at
// slot time 31 of the row IFFT whether or not a transform is collected. In that pass the read
// side issues its 2,048 transforms in consecutive cycles from the pass's start, so the write
// side collects them in consecutive cycles too, and slot time 31 is never reached in a cycle
// without one. The harness keeps the count as the mutant has it and asserts that it equals the
// RTL's in every cycle from the first reset on. The invariants give the read side's position,
// the valid line and the write side's position in the row IFFT as functions of the cycles
// since the pass began. With EVERY_PASS the mutant's count is taken to step at slot time 31
// of every pass, which must be refuted in the row FFT.
//
// What the harness takes from the rest of the engine:
// * the first cycle is in reset, and the engine's units share its registered reset;
// * when a pass starts, the valid line holds no transform but the one whose write ends the
//   previous pass, and the read side issues nothing in that cycle. The read side stops after
//   its last transform, which is the last one the write side collects;
// * tile_start comes only while the engine is idle, and the pixel and coefficient ports are
//   quiet. The read data, the pipe's output, the loaded row count and finished are free.
module rows_count_open #(
  parameter bit EVERY_PASS = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   tile_start,
  input  logic                   last_beat,
  input  logic                   finished,
  input  logic [5:0]             rows_loaded,
  input  logic [1:0][3:0][127:0] read_data,
  input  logic [31:0]            pipe_upper,
  input  logic [31:0]            pipe_lower,
  input  logic [31:0]            kernel_upper,
  input  logic [31:0]            kernel_lower,
  input  logic [15:0]            scaled_upper,
  input  logic [15:0]            scaled_lower
);

  logic        tile_begin;
  logic        pass_start;
  logic [1:0]  pass;
  logic        pass_running;
  logic        pass_written;
  logic [14:0] magnitude_next;
  logic [3:0]  read_shift;
  logic        issue_valid;
  logic        pass_clk;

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
    .read_shift     (read_shift),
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

  engine_read u_read (
    .clk          (pass_clk),
    .rst_n        (reset_n),
    .start        (pass_start),
    .pass         (pass),
    .read_shift   (read_shift),
    .rows_loaded  (rows_loaded),
    .read_request (),
    .read_buffer  (),
    .read_macro   (),
    .read_address (),
    .busy_macros  (),
    .read_data    (read_data),
    .phase        (),
    .issue_valid  (issue_valid),
    .upper        (),
    .lower        ()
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

  // the count as the mutant has it
  logic [6:0] rows_open;

  always_ff @(posedge pass_clk) begin
    if (!reset_n || pass_start)
      rows_open <= 7'd0;
    else if (u_write.time_q == 5'd31 && (pass == 2'd3 || EVERY_PASS))
      rows_open <= rows_open + 7'd1;
  end

  // cycles since the pass began
  logic [11:0] cycles;

  always_ff @(posedge clk)
    if (pass_start)
      cycles <= 12'd1;
    else if (cycles != 12'hfff)
      cycles <= cycles + 12'd1;

  // a transform issued DELAY cycles ago, counting from the pass's first cycle
  function automatic logic issued(input logic [11:0] count, input int delay);
    return count >= 12'(delay + 1) && count <= 12'(delay + 2048);
  endfunction

  logic [11:0] collected;

  assign collected = (cycles <= 12'd45) ? 12'd0 : (cycles >= 12'd2093) ? 12'd2048 : cycles - 12'd45;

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
    if (pass_start)
      assume (!issue_valid && u_write.valid_q[40:0] == '0 && u_write.scale_valid_q[0] == 1'b0
              && u_write.kernel_valid_q[1:0] == '0);

    if (reset_done && reset_n) begin
      assert (rows_open == u_write.rows_written);

      // invariants of the row IFFT
      if (u_control.state_q == 3'd4) begin
        assert (cycles >= 12'd1 && cycles <= 12'd2092);
        assert (u_read.time_q == 5'(cycles - 12'd1));
        assert (u_read.vector_q == ((cycles >= 12'd2049) ? 7'd64 : 7'((cycles - 12'd1) >> 5)));
        assert (u_read.started_q == (cycles >= 12'd2));
        if (u_read.time_q != 5'd0)
          assert (u_read.slot_valid_q == (u_read.vector_q < 7'd64));
        for (int k = 0; k < 42; k++)
          assert (u_write.valid_q[k] == issued(cycles, k + 1));
        assert (u_write.scale_valid_q[0] == issued(cycles, 43));
        assert (u_write.scale_valid_q[1] == issued(cycles, 44));
        assert (u_write.time_q == 5'(collected));
        assert (u_write.vector_q == 6'(collected >> 5));
      end
    end
  end

endmodule
