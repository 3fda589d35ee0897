// engine_read: the second read port's buffer left out of busy_macros, so a port 1 read of
// buffer B in the column FFT or the row IFFT marks a macro of buffer A busy. Only the input
// unit reads busy_macros, and only while it holds a word (word_ready or pending_q). It holds
// one only in the row FFT, where both ports read buffer A, because the row FFT ends after the
// read side has issued row 43, which waits for the tile's last word, and the input's clock
// stops with the pass. The harness computes the load request that the mutant's busy_macros
// would give from the same state and asserts that it equals the RTL's in every cycle from the
// first reset on. Nothing else depends on busy_macros, so every register and port agrees.
// With REQUEST_FREE the mutant's busy term also drops read_request[1], which must be refuted.
//
// What the harness takes from the rest of the engine:
// * the first cycle is in reset, and the engine's units share its registered reset;
// * tile_start comes only while the engine is idle and pixels only with it or while the tile
//   loads, as the port list requires and engine_control asserts;
// * when a tile begins, the write side's valid line is empty and the read side issues nothing.
//   The read side stops after its last transform, which is the last one the write side
//   collects, so the line has drained when the row IFFT ends;
// * the pixel data, the buffers' read data, the pipe's output, the kernel and scaled
//   products and finished are free.
module busy_port_open #(
  parameter bit REQUEST_FREE = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   tile_start,
  input  logic                   pixel_valid,
  input  logic [63:0]            pixel_data,
  input  logic                   finished,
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
  logic        loading;
  logic        last_beat;
  logic        pass_written;
  logic [14:0] magnitude_next;
  logic [3:0]  read_shift;
  logic        issue_valid;
  logic        input_clk;
  logic        pass_clk;

  engine_control u_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_start     (tile_start),
    .pixel_valid    (pixel_valid),
    .kernel_valid   (1'b0),
    .last_beat      (last_beat),
    .pass_written   (pass_written),
    .magnitude_next (magnitude_next),
    .finished       (finished),
    .tile_begin     (tile_begin),
    .pass_start     (pass_start),
    .pass           (pass),
    .pass_running   (pass_running),
    .loading        (loading),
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

  // clock gates as in tile_engine
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tile_begin | (pass_running && pass == 2'd0) | !reset_n),
    .test_enable (1'b0),
    .gated_clk   (input_clk)
  );

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (tile_begin | pass_running | !reset_n),
    .test_enable (1'b0),
    .gated_clk   (pass_clk)
  );

  logic [3:0]   busy_macros;
  logic         load_request;
  logic [1:0]   load_macro;
  logic [7:0]   load_address;
  logic [5:0]   rows_loaded;
  logic [1:0]   read_request;
  logic [1:0]   read_buffer;
  logic [1:0][1:0] read_macro;

  engine_input u_input (
    .clk          (input_clk),
    .rst_n        (reset_n),
    .start        (tile_begin),
    .loading      (loading),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .busy_macros  (busy_macros),
    .load_request (load_request),
    .load_macro   (load_macro),
    .load_address (load_address),
    .load_data    (),
    .rows_loaded  (rows_loaded),
    .last_beat    (last_beat)
  );

  engine_read u_read (
    .clk          (pass_clk),
    .rst_n        (reset_n),
    .start        (pass_start),
    .pass         (pass),
    .read_shift   (read_shift),
    .rows_loaded  (rows_loaded),
    .read_request (read_request),
    .read_buffer  (read_buffer),
    .read_macro   (read_macro),
    .read_address (),
    .busy_macros  (busy_macros),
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

  // busy_macros and the load request as the mutant has them
  logic [3:0] busy_open;
  logic       load_open;

  for (genvar m = 0; m < 4; m++) begin : g_busy
    assign busy_open[m] = (read_request[0] && !read_buffer[0] && read_macro[0] == 2'(m))
                          || ((read_request[1] || REQUEST_FREE) && read_macro[1] == 2'(m));
  end

  assign load_open = u_input.pending_q ? !busy_open[u_input.pending_macro_q]
                   : u_input.word_ready ? !busy_open[u_input.word_macro] : 1'b0;

  // beats taken in this tile, and the input's words of beat 21 not yet written
  logic [9:0] taken;
  logic [1:0] rows_in_flight;
  logic [9:0] product_place;
  logic [9:0] point_place;
  logic [9:0] pending_place;
  logic [4:0] pending_beat;

  assign taken = u_control.loaded_q ? 10'd968 : 10'(u_input.row_q) * 10'd22 + 10'(u_input.beat_q);
  assign product_place = 10'(u_input.product_row_q) * 10'd22 + 10'(u_input.product_beat_q);
  assign point_place = 10'(u_input.point_row_q) * 10'd22 + 10'(u_input.point_beat_q);
  assign pending_beat = {u_input.pending_macro_q, u_input.pending_address_q[1:0], 1'b1};
  assign pending_place = 10'(u_input.pending_address_q[7:2]) * 10'd22 + 10'(pending_beat);
  assign rows_in_flight = 2'(u_input.product_valid_q && u_input.product_beat_q == 5'd21)
                        + 2'(u_input.point_valid_q && u_input.point_beat_q == 5'd21)
                        + 2'(u_input.pending_q && pending_beat == 5'd21);

  // transforms issued and collected in the row FFT
  logic [10:0] issued;
  logic [10:0] collected;
  logic [5:0]  in_flight;

  assign issued = 11'(u_read.vector_q) * 11'd32
                + ((u_read.slot_valid_q && u_read.time_q != 5'd0) ? 11'(u_read.time_q) : 11'd0);
  assign collected = 11'(u_write.vector_q) * 11'd32 + 11'(u_write.time_q);
  assign in_flight = 6'($countones(u_write.valid_q));

  logic started = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset_n)
      reset_done <= 1'b1;
  end

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ROWS = 3'd1;

  always @(posedge clk) begin
    if (!started)
      assume (!reset_n);
    assume (!(tile_start && u_control.state_q != IDLE));
    assume (!(pixel_valid && !tile_begin && !loading));
    if (tile_begin)
      assume (!issue_valid && u_write.valid_q[40:0] == '0);

    if (reset_done && reset_n) begin
      assert (load_open == load_request);

      // the input holds a word only in the row FFT
      if (u_control.state_q != ROWS)
        assert (!u_input.product_valid_q && !u_input.point_valid_q && !u_input.pending_q);
      if (u_control.state_q != IDLE && u_control.state_q != ROWS)
        assert (u_control.loaded_q && rows_loaded == 6'd44);

      // the input's words follow the beats taken, in order
      if (u_control.state_q == IDLE)
        assert (u_input.row_q == 6'd0 && u_input.beat_q == 5'd0
                && rows_loaded == (u_control.loaded_q ? 6'd44 : 6'd0));
      if (u_control.loaded_q)
        assert (u_input.row_q == 6'd0 && u_input.beat_q == 5'd0);
      else
        assert (u_input.row_q <= 6'd43 && u_input.beat_q <= 5'd21);
      if (u_input.product_valid_q)
        assert (u_input.product_beat_q <= 5'd21 && product_place == taken - 10'd1);
      if (u_input.point_valid_q)
        assert (u_input.point_beat_q <= 5'd21
                && point_place == taken - 10'd1 - 10'(u_input.product_valid_q));
      if (u_input.pending_q)
        assert (u_input.pending_address_q[7:2] <= 6'd43 && pending_beat <= 5'd21
                && pending_place == taken - 10'd1 - 10'(u_input.product_valid_q)
                   - 10'(u_input.point_valid_q));
      assert (!(u_input.pending_q && u_input.word_ready));
      if (u_input.pending_q)
        assert (u_read.started_q && u_read.time_q[1:0] == 2'd1);
      assert (u_input.rows_loaded == 6'(taken / 10'd22) - 6'(rows_in_flight));

      // the row FFT's read side waits for its rows, and the write side collects what it issued
      if (u_control.state_q == ROWS) begin
        assert (u_read.vector_q <= 7'(rows_loaded));
        if (u_read.slot_valid_q && u_read.time_q != 5'd0)
          assert (u_read.vector_q < 7'(rows_loaded));
        if (!u_read.started_q)
          assert (u_read.time_q == 5'd0 && u_read.vector_q == 7'd0 && !u_read.slot_valid_q);
        assert (u_write.vector_q <= 6'd43);
        assert (collected + 11'(in_flight) == issued);
      end
    end
  end

endmodule
