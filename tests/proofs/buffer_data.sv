// tile_buffers: read_done_q of buffer A's macro 3 stuck at 1, so its data register loads the
// macro's output in every cycle. Two units read that register, engine_read in the column IFFT
// (vectors 48 to 63) and the output unit for odd rows, each three cycles after its own read,
// which is the cycle in which the register holds the read word with or without the change.
// The harness keeps the register as the mutant has it and asserts that it equals the RTL's in
// every cycle in which either unit takes it. With EARLY the output unit is taken to read it
// a cycle sooner, which must be refuted. The invariants below say that the read side selects
// the macro only three ticks after reading it, and that the output unit's beat line is empty
// outside the drain and behind the tile's last beat.
//
// What the harness takes from the rest of the engine:
// * the first cycle is in reset, a reset of the units lasts at least six cycles (the port's
//   shortest is 64), and the resets are wired as in tile_engine, the units' reset one
//   register behind the port's and the macro strobes low while either is low;
// * a pass runs at least four cycles. The read and write sides count every pass from slot 0
//   of vector 0, and a pass ends at slot 31 of vector 43 or 63;
// * the buffers' contents are free, the same for the register and its copy;
// * no two requests meet on a macro and a pixel write never meets a pass write into buffer A,
//   as the buffers' own assertions state;
// * tile_start comes only while the engine is idle, and the pixel and coefficient ports are
//   quiet. The pass's writes, the pixel writes, the loaded and written row counts, the end of
//   a pass and the hold are free.
module buffer_data_open #(
  parameter bit EARLY = 1'b0
) (
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         tile_start,
  input  logic         last_beat,
  input  logic         pass_written,
  input  logic [5:0]   rows_loaded,
  input  logic [6:0]   rows_written,
  input  logic         hold,
  input  logic         write_request,
  input  logic         write_buffer,
  input  logic [1:0]   write_macro,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         load_request,
  input  logic [1:0]   load_macro,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data
);

  logic reset_n;
  logic macro_reset_n;

  always_ff @(posedge clk)
    reset_n <= port_reset_n;

  assign macro_reset_n = port_reset_n & reset_n;

  // pass control and the gated clocks
  logic       tile_begin;
  logic       pass_start;
  logic [1:0] pass;
  logic       pass_running;
  logic       draining;
  logic       drain_start;
  logic [3:0] read_shift;
  logic       pass_clk;
  logic       drain_clk;
  logic       unit_finished;

  engine_control u_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_start     (tile_start),
    .pixel_valid    (1'b0),
    .kernel_valid   (1'b0),
    .last_beat      (last_beat),
    .pass_written   (pass_written),
    .magnitude_next ('0),
    .finished       (unit_finished),
    .tile_begin     (tile_begin),
    .pass_start     (pass_start),
    .pass           (pass),
    .pass_running   (pass_running),
    .loading        (),
    .draining       (draining),
    .drain_start    (drain_start),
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

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (draining | drain_start | !reset_n),
    .test_enable (1'b0),
    .gated_clk   (drain_clk)
  );

  // the buffers and their readers
  logic [1:0]             read_request;
  logic [1:0]             read_buffer;
  logic [1:0][1:0]        read_macro;
  logic [1:0][7:0]        read_address;
  logic                   drain_request;
  logic                   drain_parity;
  logic [7:0]             drain_address;
  logic [1:0][3:0][127:0] read_data;

  tile_buffers u_buffers (
    .clk           (clk),
    .rst_n         (reset_n),
    .macro_rst_n   (macro_reset_n),
    .scan_en       (1'b0),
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
    .read_address (read_address),
    .busy_macros  (),
    .read_data    (read_data),
    .phase        (),
    .issue_valid  (),
    .upper        (),
    .lower        ()
  );

  engine_output u_output (
    .clk            (clk),
    .drain_clk      (drain_clk),
    .rst_n          (reset_n),
    .start          (drain_start),
    .active         (draining),
    .rows_written   (rows_written),
    .hold           (hold),
    .writer_request (write_request && !write_buffer),
    .writer_parity  (write_macro[1]),
    .drain_request  (drain_request),
    .drain_parity   (drain_parity),
    .drain_address  (drain_address),
    .read_data      (read_data),
    .out_valid      (),
    .out_data       (),
    .out_row        (),
    .out_pair       (),
    .finished       (unit_finished)
  );

  // buffer A's macro 3 data register as the mutant has it
  logic [127:0] data_open;

  always_ff @(posedge clk)
    data_open <= u_buffers.g_buffer[0].g_macro[3].macro_data;

  // selections of buffer A's macro 3, the lower point only where it is not cleared
  function automatic logic names_a3(input logic [9:0] value);
    return !value[9] && (value[8:7] == 2'd3 || (value[4:3] == 2'd3 && !value[0]));
  endfunction

  // the cycles in which a reader takes that register, the read side only on its clock's edges
  logic [9:0] select;
  logic       read_takes;
  logic       output_takes;

  assign select = u_read.select_q[2];
  assign read_takes = (tile_begin | pass_running) && names_a3(select);
  assign output_takes = EARLY ? u_output.beat_valid_q[1] && u_output.beat_q[1][8]
                              : u_output.beat_valid && u_output.beat_row[0];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 4; m++) begin : g_macro
      always @(posedge clk)
        if (reset_n)
          assume ($countones(u_buffers.g_buffer[b].g_macro[m].hit) <= 1);
    end
  end

  // A3 reads by the read side, in step with its selection line
  logic [2:0] read_line;
  logic       read_now;

  assign read_now = u_buffers.g_buffer[0].g_macro[3].hit[0] || u_buffers.g_buffer[0].g_macro[3].hit[1];

  always_ff @(posedge pass_clk)
    read_line <= {read_line[1:0], read_now};

  // reset length and pass length
  logic       started = 1'b0;
  logic [2:0] low_cycles = 3'd0;
  logic [2:0] since_start = 3'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset_n) begin
      if (low_cycles != 3'd7)
        low_cycles <= low_cycles + 3'd1;
    end
    else begin
      low_cycles <= 3'd0;
    end
    if (pass_start)
      since_start <= 3'd1;
    else if (since_start != 3'd7)
      since_start <= since_start + 3'd1;
  end

  logic [2:0] state;
  logic       reset_done = 1'b0;

  assign state = u_control.state_q;

  always_ff @(posedge clk)
    if (!reset_n && low_cycles >= 3'd4)
      reset_done <= 1'b1;

  always @(posedge clk) begin
    if (!started)
      assume (!port_reset_n);
    if (low_cycles != 3'd0 && low_cycles < 3'd6)
      assume (!reset_n);
    assume (!(pass_written && since_start < 3'd4));
    assume (!(tile_start && state != 3'd0));
    if (reset_n)
      assume (!(load_request && write_request && !write_buffer));

    if (reset_done && reset_n) begin
      if (read_takes || output_takes)
        assert (data_open == u_buffers.g_buffer[0].g_macro[3].data_q);
    end

    // invariants
    if (started && !reset_n && low_cycles >= 3'd4)
      assert (!names_a3(u_read.select_q[0]) && !names_a3(u_read.select_q[1]) && !names_a3(u_read.select_q[2]));
    if (reset_done && reset_n) begin
      assert (state <= 3'd5);
      for (int k = 0; k < 3; k++)
        if (names_a3(u_read.select_q[k]))
          assert (read_line[k]);
      if (state == 3'd0 || state == 3'd1 || state == 3'd2 || state == 3'd5 || (state == 3'd4 && since_start >= 3'd4))
        assert (!names_a3(u_read.select_q[0]) && !names_a3(u_read.select_q[1]) && !names_a3(u_read.select_q[2]));
      if (state != 3'd0 && state != 3'd1) begin
        assert (u_read.vector_q <= 7'd64);
        if (u_read.time_q != 5'd0)
          assert (u_read.slot_valid_q == (u_read.vector_q < 7'd64));
      end

      if (!draining)
        assert (u_output.beat_valid_q == '0);
      if (u_output.beat_valid_q[0] && u_output.beat_q[0][13:3] == 11'h7ff)
        assert (u_output.done_q);
      if (u_output.beat_valid_q[1] && u_output.beat_q[1][13:3] == 11'h7ff)
        assert (u_output.done_q && !u_output.beat_valid_q[0]);
      if (u_output.beat_valid_q[2] && u_output.beat_q[2][13:3] == 11'h7ff)
        assert (u_output.done_q && u_output.beat_valid_q[1:0] == 2'd0);
    end
  end

endmodule
