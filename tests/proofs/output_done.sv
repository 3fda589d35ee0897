// engine_output: done_q without its reset. A start clears it too, and the output unit only
// issues while the engine drains. The drain begins in the cycle after drain_start, the only way
// into INVERSE_ROWS, and a reset leaves the engine idle, so done_q is cleared by a start before
// it is read again. The harness keeps done_q as the mutant has it, with the drain request that
// it would make, and asserts that this request equals the RTL's in every cycle from the first
// reset on. The unit's other registers then load the same values, so every output agrees.
// With ALWAYS the two done_q are claimed equal in every cycle, which must be refuted.
//
// What the harness takes from the rest of the engine:
// * the first cycle is in reset, and the engine's units share its registered reset;
// * the output unit is wired as in tile_engine, started by drain_start, active while
//   draining and clocked by the drain gate;
// * tile_start comes only while the engine is idle, as the port requires, and the pixel and
//   coefficient ports are quiet. pass_written, finished, the written row count, the hold and
//   the pass's writes are free.
module output_done_reset #(
  parameter bit ALWAYS = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   tile_start,
  input  logic                   last_beat,
  input  logic                   pass_written,
  input  logic                   finished,
  input  logic [6:0]             rows_written,
  input  logic                   hold,
  input  logic                   writer_request,
  input  logic                   writer_parity,
  input  logic [1:0][3:0][127:0] read_data
);

  logic drain_start;
  logic draining;
  logic drain_clk;

  engine_control u_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_start     (tile_start),
    .pixel_valid    (1'b0),
    .kernel_valid   (1'b0),
    .last_beat      (last_beat),
    .pass_written   (pass_written),
    .magnitude_next ('0),
    .finished       (finished),
    .tile_begin     (),
    .pass_start     (),
    .pass           (),
    .pass_running   (),
    .loading        (),
    .draining       (draining),
    .drain_start    (drain_start),
    .inverse        (),
    .read_shift     (),
    .exponent       (),
    .kernel_write   (),
    .idle           (),
    .tile_done      (),
    .pixel_hold     ()
  );

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (draining | drain_start | !reset_n),
    .test_enable (1'b0),
    .gated_clk   (drain_clk)
  );

  engine_output u_output (
    .clk            (clk),
    .drain_clk      (drain_clk),
    .rst_n          (reset_n),
    .start          (drain_start),
    .active         (draining),
    .rows_written   (rows_written),
    .hold           (hold),
    .writer_request (writer_request),
    .writer_parity  (writer_parity),
    .drain_request  (),
    .drain_parity   (),
    .drain_address  (),
    .read_data      (read_data),
    .out_valid      (),
    .out_data       (),
    .out_row        (),
    .out_pair       (),
    .finished       ()
  );

  // done_q as the mutant has it
  logic done_open;
  logic request_open;

  assign request_open = draining && !done_open && !hold && rows_written > 7'(u_output.row_q)
                        && !(writer_request && writer_parity == u_output.row_q[0]);

  always_ff @(posedge drain_clk) begin
    if (drain_start)
      done_open <= 1'b0;
    else if (request_open && u_output.pair_q == 5'd31)
      done_open <= u_output.row_q == 6'd63;
  end

  // checks begin after the first reset edge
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

    if (reset_done) begin
      assert (request_open == u_output.drain_request);
      if (draining || ALWAYS)
        assert (done_open == u_output.done_q);
    end
  end

endmodule
