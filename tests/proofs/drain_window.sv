// sequencer: the drain's wait with one tile a side set to 2 instead of 0, beside the RTL. Both
// copies share every input, and their registers agree in every cycle, wait_count in the drain
// of a one-tile frame aside. The mutant reads idle 12 and 13 cycles after the north-west
// engine's last beat reached the exposure unit, where drain_busy shows the unit busy (taken
// here as the exposure's behaviour, busy from the fifth to the LAST-th cycle after the latest
// north-west beat). The harness carries that engine's control and output unit, its port stage,
// the map's tile start and the top's hand-off registers, so the beat and the tile-done flag
// come from the RTL. Two neighbours must be refuted: LAST = 12, a window a cycle too short, and
// ENTRY = 7, the drain entered 7 cycles after the last beat. Their output unit sends one row a
// tile, so that a frame fits in the bound.
//
// What the harness takes from the rest of fec:
// * the first cycle is in reset, every unit takes the core's one reset, and scan_en is low;
// * the hand-off registers are wired as in fec, and the engine's reset, tile start and hold
//   registers and its drain clock gate as in tile_engine;
// * the map size seen by the sequencer changes only while it is idle, in intake or starting an
//   iteration, because the ring crossing takes a START only while the core is idle;
// * the pass's end and writes, the written row count, the hold, the buffers' read data, the
//   pixel port and every other engine's flags are free.
module drain_window #(
  parameter int LAST = 13,
  parameter int LAST_ROW = 63,
  parameter int ENTRY = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [1:0]             cfg_tiles_minus_one,
  input  logic                   frame_start,
  input  logic [15:0]            cfg_threshold,
  input  logic [7:0]             cfg_iteration_limit,
  input  logic                   clear_done,
  input  logic                   intake_written,
  input  logic [3:1]             other_idle,
  input  logic [3:1]             other_tile_done,
  input  logic                   exposure_idle,
  input  logic                   dose_written,
  input  logic [15:0]            largest_change,
  input  logic [15:0]            clamped_count,
  input  logic                   readout_done,
  input  logic                   tile_row_index,
  input  logic                   tile_column_index,
  input  logic [255:0]           stream,
  input  logic                   map_pixel_hold,
  input  logic                   out_hold_in,
  input  logic                   pixel_valid,
  input  logic                   last_beat,
  input  logic                   pass_written,
  input  logic [14:0]            magnitude_next,
  input  logic [6:0]             rows_written,
  input  logic                   writer_request,
  input  logic                   writer_parity,
  input  logic [1:0][3:0][127:0] read_data
);

  // hand-off registers of fec
  logic [3:0] tile_begin;
  logic       idle_stage;
  logic       done_stage;
  logic       map_begin;
  logic       port_idle;
  logic       port_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_stage <= 1'b0;
      done_stage <= 1'b0;
      map_begin <= 1'b0;
    end
    else begin
      idle_stage <= port_idle;
      done_stage <= port_done;
      map_begin <= tile_begin[0];
    end
  end

  // the RTL and the mutant
  sequencer u_rtl (
    .clk                 (clk),
    .reset_n             (reset_n),
    .frame_start         (frame_start),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .cfg_threshold       (cfg_threshold),
    .cfg_iteration_limit (cfg_iteration_limit),
    .clear_done          (clear_done),
    .intake_written      (intake_written),
    .engine_idle         ({other_idle, idle_stage}),
    .engine_tile_done    ({other_tile_done, done_stage}),
    .exposure_idle       (exposure_idle),
    .dose_written        (dose_written),
    .largest_change      (largest_change),
    .clamped_count       (clamped_count),
    .readout_done        (readout_done),
    .exposure_clear      (),
    .tile_begin          (tile_begin),
    .tile_row_index      (),
    .tile_column_index   (),
    .dose_active         (),
    .dose_start          (),
    .dose_step           (),
    .dose_row            (),
    .dose_word           (),
    .dose_last           (),
    .readout_start       (),
    .core_idle           (),
    .status_busy         (),
    .status_converged    (),
    .status_iterations   (),
    .status_last_change  (),
    .status_clamped      ()
  );

  sequencer_drain u_mutant (
    .clk                 (clk),
    .reset_n             (reset_n),
    .frame_start         (frame_start),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .cfg_threshold       (cfg_threshold),
    .cfg_iteration_limit (cfg_iteration_limit),
    .clear_done          (clear_done),
    .intake_written      (intake_written),
    .engine_idle         ({other_idle, idle_stage}),
    .engine_tile_done    ({other_tile_done, done_stage}),
    .exposure_idle       (exposure_idle),
    .dose_written        (dose_written),
    .largest_change      (largest_change),
    .clamped_count       (clamped_count),
    .readout_done        (readout_done),
    .exposure_clear      (),
    .tile_begin          (),
    .tile_row_index      (),
    .tile_column_index   (),
    .dose_active         (),
    .dose_start          (),
    .dose_step           (),
    .dose_row            (),
    .dose_word           (),
    .dose_last           (),
    .readout_start       (),
    .core_idle           (),
    .status_busy         (),
    .status_converged    (),
    .status_iterations   (),
    .status_last_change  (),
    .status_clamped      ()
  );

  // the north-west quadrant's tile start
  logic reader_start;

  tile_reader u_reader (
    .clk               (clk),
    .reset_n           (reset_n),
    .tile_begin        (map_begin),
    .tile_row_index    (tile_row_index),
    .tile_column_index (tile_column_index),
    .busy              (),
    .read_request      (),
    .read_macro        (),
    .read_address      (),
    .stream_load       (),
    .stream_macro      (),
    .stream            (stream),
    .pixel_hold        (map_pixel_hold),
    .tile_start        (reader_start),
    .pixel_valid       (),
    .pixel_data        ()
  );

  // the north-west port stage
  logic port_start;
  logic port_hold;
  logic beat;
  logic engine_done;
  logic engine_idle;
  logic engine_valid;

  engine_port u_port (
    .clk             (clk),
    .reset_n         (reset_n),
    .tile_start_in   (reader_start),
    .pixel_valid_in  (1'b0),
    .pixel_data_in   ('0),
    .kernel_valid_in (1'b0),
    .kernel_index_in ('0),
    .kernel_value_in ('0),
    .out_hold_in     (out_hold_in),
    .tile_done_out   (port_done),
    .idle_out        (port_idle),
    .pixel_hold_out  (),
    .out_valid_out   (beat),
    .out_data_out    (),
    .out_row_out     (),
    .out_pair_out    (),
    .tile_start      (port_start),
    .pixel_valid     (),
    .pixel_data      (),
    .kernel_valid    (),
    .kernel_index    (),
    .kernel_value    (),
    .out_hold        (port_hold),
    .tile_done       (engine_done),
    .idle            (engine_idle),
    .pixel_hold      (1'b0),
    .out_valid       (engine_valid),
    .out_data        ('0),
    .out_row         ('0),
    .out_pair        ('0)
  );

  // the engine's input registers
  logic engine_reset_n;
  logic start_q;
  logic hold_q;

  always_ff @(posedge clk) begin
    engine_reset_n <= reset_n;
  end

  // the engine has taken a reset
  logic engine_ready = 1'b0;

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      engine_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      hold_q <= 1'b0;
    end
    else begin
      start_q <= port_start;
      hold_q <= port_hold;
    end
  end

  // control and output unit
  logic drain_start;
  logic draining;
  logic finished;
  logic drain_clk;

  engine_control u_control (
    .clk            (clk),
    .rst_n          (engine_reset_n),
    .tile_start     (start_q),
    .pixel_valid    (pixel_valid),
    .kernel_valid   (1'b0),
    .last_beat      (last_beat),
    .pass_written   (pass_written),
    .magnitude_next (magnitude_next),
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
    .idle           (engine_idle),
    .tile_done      (engine_done),
    .pixel_hold     ()
  );

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (draining | drain_start | !engine_reset_n),
    .test_enable (1'b0),
    .gated_clk   (drain_clk)
  );

  engine_output u_output (
    .clk            (clk),
    .drain_clk      (drain_clk),
    .rst_n          (engine_reset_n),
    .start          (drain_start),
    .active         (draining),
    .rows_written   (rows_written),
    .hold           (hold_q),
    .writer_request (writer_request),
    .writer_parity  (writer_parity),
    .drain_request  (),
    .drain_parity   (),
    .drain_address  (),
    .read_data      (read_data),
    .out_valid      (engine_valid),
    .out_data       (),
    .out_row        (),
    .out_pair       (),
    .finished       (finished)
  );

  // cycles since the latest north-west beat reached the exposure unit, as drain_busy counts
  logic [3:0] since;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since <= 4'd15;
    end
    else if (beat) begin
      since <= 4'd1;
    end
    else if (since != 4'd15) begin
      since <= since + 4'd1;
    end
  end

  // cycles since the reset, up to 3, and the map size of the cycle before
  logic [1:0] settled = 2'd0;
  logic [1:0] size_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settled <= 2'd0;
    end
    else if (settled != 2'd3) begin
      settled <= settled + 2'd1;
    end
    size_q <= cfg_tiles_minus_one;
  end

  // every register of a sequencer but wait_count
  `define SEQUENCER_STATE(c) {c.phase, c.tile, c.running, c.finished, c.dose_phase, c.dose_row, \
    c.dose_word, c.scan_row, c.scan_word, c.exposure_clear, c.tile_begin, c.tile_row_index, \
    c.tile_column_index, c.dose_active, c.dose_start, c.dose_step, c.dose_last, c.readout_start, \
    c.status_busy, c.status_converged, c.status_iterations, c.status_last_change, \
    c.status_clamped, c.dose_last_sent, c.core_idle, c.intake_clear}

  // sequencer phases and engine states
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] INTAKE = 4'd1;
  localparam logic [3:0] ITERATION = 4'd2;
  localparam logic [3:0] TILE_LAUNCH = 4'd3;
  localparam logic [3:0] TILE_WAIT = 4'd4;
  localparam logic [3:0] DRAIN = 4'd5;
  localparam logic [3:0] READOUT = 4'd9;
  localparam logic [2:0] ENGINE_IDLE = 3'd0;
  localparam logic [2:0] ENGINE_INVERSE_COLUMNS = 3'd3;
  localparam logic [2:0] ENGINE_INVERSE_ROWS = 3'd4;
  localparam logic [2:0] ENGINE_DRAIN = 3'd5;

  logic [3:0] phase;
  logic [3:0] wait_count;
  logic       one_tile;
  logic [2:0] state;
  logic [2:0] valid;
  logic [2:0] last_in_pipe;

  assign phase = u_rtl.phase;
  assign wait_count = u_rtl.wait_count;
  assign one_tile = cfg_tiles_minus_one == 2'd0;
  assign state = u_control.state_q;
  assign valid = u_output.beat_valid_q;

  for (genvar k = 0; k < 3; k++) begin : g_last
    assign last_in_pipe[k] = valid[k] && u_output.beat_q[k][13:3] == {6'(LAST_ROW), 5'd31};
  end

  // the start on its way to the engine, and the engine between tiles: idle, or stopped in its
  // drain after the last beat, with nothing in flight
  logic starting;
  logic output_empty;
  logic flags_clear;
  logic engine_rest;

  assign starting = tile_begin[0] || map_begin || reader_start || port_start || start_q;
  assign output_empty = valid == 3'd0 && !engine_valid && !finished;
  assign flags_clear = !engine_done && !port_done && !done_stage && !beat;
  assign engine_rest = state == ENGINE_IDLE || (state >= ENGINE_INVERSE_ROWS && u_output.done_q);

  // the north-west engine has a tile that the sequencer waits for
  logic waiting;

  assign waiting = phase == TILE_WAIT && u_rtl.running[0] && !u_rtl.finished[0];

  logic init_step = 1'b1;

  always_ff @(posedge clk) begin
    init_step <= 1'b0;
  end

  always @(posedge clk) begin
    if (init_step) begin
      assume (!reset_n);
    end
    else begin
      // drain_busy's claim and the map size's hold
      if (reset_n && since >= 4'd5 && 32'(since) <= LAST) begin
        assume (!exposure_idle);
      end
      if (!(phase inside {IDLE, INTAKE, ITERATION})) begin
        assume (cfg_tiles_minus_one == size_q);
      end

      // the claim: the copies agree, wait_count aside in a one-tile drain
      assert (`SEQUENCER_STATE(u_rtl) == `SEQUENCER_STATE(u_mutant));
      if (phase == DRAIN && one_tile) begin
        assert (u_mutant.wait_count == ((wait_count >= 4'd6) ? 4'd8 : wait_count + 4'd2));
      end
      else begin
        assert (u_mutant.wait_count == wait_count);
      end

      // the sequencer's own phases and counts
      assert (phase <= READOUT);
      assert (!(phase == DRAIN) || wait_count <= 4'd8);
      assert (!(phase == TILE_WAIT) || u_rtl.running == u_rtl.tile_engines);
      assert (!(phase == TILE_WAIT) || ((u_rtl.finished & ~u_rtl.running) == 4'd0
                                        && u_rtl.finished != u_rtl.running));
      assert ((phase inside {IDLE, INTAKE}) || settled >= 2'd2);
      assert ((phase inside {IDLE, INTAKE, ITERATION}) || settled == 2'd3);
      assert (settled == 2'd0 || (engine_ready && engine_reset_n));

      // the units leave the reset one stage after the other
      if (settled == 2'd0) begin
        assert (!engine_reset_n && phase == IDLE && !starting && !port_done && !beat
                && !port_idle && !done_stage && !idle_stage);
      end
      if (settled == 2'd1 || settled == 2'd2) begin
        assert (!starting && state == ENGINE_IDLE && output_empty && !engine_done);
      end
      if (settled == 2'd2) begin
        assert (!port_done && !beat && port_idle);
      end

      // the engine's control and output unit
      if (engine_ready) begin
        assert (engine_idle == (state == ENGINE_IDLE));
        assert (state <= ENGINE_DRAIN);
        assert (!(state < ENGINE_INVERSE_ROWS) || (valid == 3'd0 && !engine_valid && !finished));
        assert (!finished || (engine_valid && u_output.done_q && valid == 3'd0
                              && state >= ENGINE_INVERSE_ROWS));
        assert (!last_in_pipe[0] || u_output.done_q);
        assert (!last_in_pipe[1] || (u_output.done_q && !valid[0]));
        assert (!last_in_pipe[2] || (u_output.done_q && valid[1:0] == 2'b00));
      end

      // between tiles
      if (settled == 2'd3 && !waiting) begin
        assert (!starting);
        assert (output_empty);
        assert (flags_clear);
        assert (engine_rest);
        assert (port_idle == engine_idle);
        assert (idle_stage == port_idle);
      end

      // The tile that the sequencer waits for: the start moves one stage a cycle into the idle
      // engine, then the engine runs, and its last beat is followed by tile_done, the port's
      // copy and the sequencer's, one a cycle.
      if (settled == 2'd3 && waiting) begin
        assert (32'(tile_begin[0]) + 32'(map_begin) + 32'(reader_start) + 32'(port_start)
                + 32'(start_q) <= 1);
        if (starting) begin
          assert (state == ENGINE_IDLE && output_empty && flags_clear);
        end
        if (!starting && state == ENGINE_IDLE) begin
          assert (engine_done || port_done || done_stage);
        end
        if (state inside {3'd1, 3'd2, ENGINE_INVERSE_COLUMNS}) begin
          assert (flags_clear);
        end
        if (state >= ENGINE_INVERSE_ROWS && !u_output.done_q) begin
          assert (!engine_done && !port_done && !done_stage && !finished);
        end
        if (state >= ENGINE_INVERSE_ROWS && u_output.done_q) begin
          assert (last_in_pipe != 3'd0 || finished || engine_done || port_done || done_stage);
        end
        if (finished || last_in_pipe != 3'd0) begin
          assert (!engine_done && !port_done && !done_stage);
        end
        if (engine_done) begin
          assert (beat && !port_done && !done_stage && output_empty && engine_rest && !starting);
        end
        if (port_done) begin
          assert (since == 4'd1 && !beat && !engine_done && !done_stage && output_empty
                  && engine_rest && !starting && port_idle == engine_idle);
        end
        if (done_stage) begin
          assert (since == 4'd2 && !beat && !engine_done && !port_done && output_empty
                  && engine_rest && !starting && port_idle == engine_idle
                  && idle_stage == port_idle);
        end
      end

      // with one tile a side the drain follows the last beat by ENTRY cycles
      if (one_tile && phase == TILE_LAUNCH && u_rtl.tile != 2'd0) begin
        assert (since == 4'(ENTRY - 4) + 4'(u_rtl.tile));
      end
      if (one_tile && phase == DRAIN && wait_count <= 4'd7) begin
        assert (since == 4'(ENTRY) + wait_count);
      end
    end
  end

endmodule
