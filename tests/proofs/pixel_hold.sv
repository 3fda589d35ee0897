// engine_control: the south-west engine's pixel_hold and loaded_q as the two mutants have them.
// MUTANT 135 never sets loaded_q, so loading lasts the whole row pass and pixel_hold rises for
// the one cycle after the last beat only. MUTANT 152 inverts the state test in pixel_hold, so
// the hold is low while the tile runs after its last beat and high while the engine is idle
// after a tile. The tile reader sends exactly the 968 beats of a tile and then nothing until
// the next tile begins, and its first beat leaves five cycles after its tile_begin, when the
// engine's hold has already fallen through the port stage. The harness keeps the mutant's
// registers beside the real reader, port stage and engine front, and asserts that the reader
// sees the same hold whenever it holds a beat, and that no beat reaches the engine where the
// mutant's loading differs. Every other register then follows the RTL. With EARLY the reader
// is claimed to see the same hold from the cycle before it holds a word, and with EVERY_CYCLE
// the two loading flags are claimed equal in every cycle. Both must be refuted, which takes a
// whole tile, so those runs read a copy of the reader and the input unit with TILE_ROWS rows.
//
// What the harness takes from the rest of the design:
// * the first cycle is in reset and all resets are the core's one reset, as in fec; the
//   engine's units take it one register later, as in tile_engine;
// * a tile begins only while the reader and the engine are idle and no start is on its way to
//   the engine, because the sequencer waits for every running engine's tile_done before it
//   starts the next position;
// * the row pass ends only after the tile's last beat, because the read side issues row
//   vector v only once rows_loaded exceeds v, and the pass is written after its 44th vector;
// * the map's words, the coefficient port, the other passes' ends, finished and the buffers'
//   busy flags are free, and the coefficient port is quiet.
module pixel_hold_mutant #(
  parameter int MUTANT = 135,
  parameter bit EARLY = 1'b0,
  parameter bit EVERY_CYCLE = 1'b0,
  parameter int TILE_ROWS = 44
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         tile_begin,
  input  logic         tile_row_index,
  input  logic         tile_column_index,
  input  logic [255:0] stream,
  input  logic         pass_written,
  input  logic [14:0]  magnitude_next,
  input  logic         finished,
  input  logic [3:0]   busy_macros
);

  // map side
  logic        reader_start;
  logic        reader_valid;
  logic [63:0] reader_data;
  logic        port_hold;

  tile_reader u_reader (
    .clk               (clk),
    .reset_n           (reset_n),
    .tile_begin        (tile_begin),
    .tile_row_index    (tile_row_index),
    .tile_column_index (tile_column_index),
    .busy              (),
    .read_request      (),
    .read_macro        (),
    .read_address      (),
    .stream_load       (),
    .stream_macro      (),
    .stream            (stream),
    .pixel_hold        (port_hold),
    .tile_start        (reader_start),
    .pixel_valid       (reader_valid),
    .pixel_data        (reader_data)
  );

  logic        engine_tile_start;
  logic        engine_pixel_valid;
  logic [63:0] engine_pixel_data;
  logic        engine_pixel_hold;

  engine_port u_port (
    .clk             (clk),
    .reset_n         (reset_n),
    .tile_start_in   (reader_start),
    .pixel_valid_in  (reader_valid),
    .pixel_data_in   (reader_data),
    .kernel_valid_in (1'b0),
    .kernel_index_in ('0),
    .kernel_value_in ('0),
    .out_hold_in     (1'b0),
    .tile_done_out   (),
    .idle_out        (),
    .pixel_hold_out  (port_hold),
    .out_valid_out   (),
    .out_data_out    (),
    .out_row_out     (),
    .out_pair_out    (),
    .tile_start      (engine_tile_start),
    .pixel_valid     (engine_pixel_valid),
    .pixel_data      (engine_pixel_data),
    .kernel_valid    (),
    .kernel_index    (),
    .kernel_value    (),
    .out_hold        (),
    .tile_done       (1'b0),
    .idle            (1'b0),
    .pixel_hold      (engine_pixel_hold),
    .out_valid       (1'b0),
    .out_data        ('0),
    .out_row         ('0),
    .out_pair        ('0)
  );

  // engine front, wired as in tile_engine
  logic        engine_reset_n;
  logic        tile_start_q;
  logic        pixel_valid_q;
  logic [63:0] pixel_data_q;

  always_ff @(posedge clk) begin
    engine_reset_n <= reset_n;
    if (!reset_n) begin
      tile_start_q <= 1'b0;
      pixel_valid_q <= 1'b0;
    end
    else begin
      tile_start_q <= engine_tile_start;
      pixel_valid_q <= engine_pixel_valid;
    end
    pixel_data_q <= engine_pixel_data;
  end

  logic       engine_begin;
  logic [1:0] pass;
  logic       pass_running;
  logic       loading;
  logic       last_beat;
  logic       input_clk;

  engine_control u_control (
    .clk            (clk),
    .rst_n          (engine_reset_n),
    .tile_start     (tile_start_q),
    .pixel_valid    (pixel_valid_q),
    .kernel_valid   (1'b0),
    .last_beat      (last_beat),
    .pass_written   (pass_written),
    .magnitude_next (magnitude_next),
    .finished       (finished),
    .tile_begin     (engine_begin),
    .pass_start     (),
    .pass           (pass),
    .pass_running   (pass_running),
    .loading        (loading),
    .draining       (),
    .drain_start    (),
    .inverse        (),
    .read_shift     (),
    .exponent       (),
    .kernel_write   (),
    .idle           (),
    .tile_done      (),
    .pixel_hold     (engine_pixel_hold)
  );

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (engine_begin | (pass_running && pass == 2'd0) | !engine_reset_n),
    .test_enable (1'b0),
    .gated_clk   (input_clk)
  );

  engine_input u_input (
    .clk          (input_clk),
    .rst_n        (engine_reset_n),
    .start        (engine_begin),
    .loading      (loading),
    .pixel_valid  (pixel_valid_q),
    .pixel_data   (pixel_data_q),
    .busy_macros  (busy_macros),
    .load_request (),
    .load_macro   (),
    .load_address (),
    .load_data    (),
    .rows_loaded  (),
    .last_beat    (last_beat)
  );

  // the mutant's registers
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ROWS = 3'd1;

  logic loading_mutant;
  logic hold_mutant;
  logic port_hold_mutant;
  logic hold_next;

  assign loading_mutant = (MUTANT == 135) ? u_control.state_q == STATE_ROWS : loading;

  always_comb begin
    if (MUTANT == 135)
      hold_next = u_control.state_next != STATE_IDLE && last_beat;
    else
      hold_next = u_control.state_next == STATE_IDLE && (last_beat || (u_control.loaded_q && !engine_begin));
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n)
      hold_mutant <= 1'b1;
    else
      hold_mutant <= hold_next;
    if (!reset_n)
      port_hold_mutant <= 1'b1;
    else
      port_hold_mutant <= hold_mutant;
  end

  // Beats of the current tile: sent by the reader, and requested so far from its position,
  // which must equal those sent plus those in the fetch tags and the stream register.
  logic        reader_tile;
  logic [9:0]  sent;
  logic [9:0]  requested;
  logic [9:0]  pending;
  logic [9:0]  accepted;
  logic        start_flight;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reader_tile <= 1'b0;
      sent <= 10'd0;
    end
    else if (tile_begin) begin
      reader_tile <= 1'b1;
      sent <= 10'd0;
    end
    else if (reader_valid) begin
      sent <= sent + 10'd1;
    end
  end

  function automatic logic [9:0] tag_beats(input logic [1:0] first, input logic [1:0] last);
    return 10'(last) - 10'(first) + 10'd1;
  endfunction

  always_comb begin
    requested = 10'd22 * 10'(u_reader.row);
    if (u_reader.right_tile)
      requested = requested + ((u_reader.word == 3'd0) ? 10'd0 : 10'd4 * 10'(u_reader.word) - 10'd2);
    else
      requested = requested + 10'd4 * 10'(u_reader.word);
    if (!reader_tile)
      requested = 10'd0;
    pending = sent;
    if (u_reader.fetch_1)
      pending = pending + tag_beats(u_reader.first_1, u_reader.last_1);
    if (u_reader.fetch_2)
      pending = pending + tag_beats(u_reader.first_2, u_reader.last_2);
    if (u_reader.fetch_3)
      pending = pending + tag_beats(u_reader.first_3, u_reader.last_3);
    if (u_reader.emit_valid)
      pending = pending + 10'(u_reader.emit_last) - 10'(u_reader.emit_place) + 10'd1;
  end

  assign accepted = 10'd22 * 10'(u_input.row_q) + 10'(u_input.beat_q) + 10'(engine_pixel_valid) + 10'(pixel_valid_q);
  assign start_flight = reader_start || engine_tile_start || tile_start_q;

  // checks begin after the first reset edge
  logic started = 1'b0;
  logic reset_done = 1'b0;
  logic holding;

  assign holding = u_reader.emit_valid || (EARLY && u_reader.fetch_3);

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset_n)
      reset_done <= 1'b1;
  end

  always @(posedge clk) begin
    if (!started)
      assume (!reset_n);
    assume (!tile_begin || (reset_n && !u_reader.busy && u_control.state_q == STATE_IDLE
                            && !reader_start && !engine_tile_start && !tile_start_q));
    assume (!(pass_written && u_control.state_q == STATE_ROWS && !u_control.loaded_q));

    if (reset_done) begin
      if (holding)
        assert (port_hold == port_hold_mutant);
      if ((pixel_valid_q && !engine_begin) || (EVERY_CYCLE && reset_n && engine_reset_n))
        assert (loading == loading_mutant);
    end

    // the reader's position
    if (reset_done && reset_n) begin
      assert (requested == pending);
      assert (32'(u_reader.fetch_1) + 32'(u_reader.fetch_2) + 32'(u_reader.fetch_3) <= 1);
      assert (!u_reader.emit_valid || u_reader.emit_place <= u_reader.emit_last);
      if (u_reader.fetch_1)
        assert (u_reader.first_1[0] == 1'b0 && u_reader.last_1[0] == 1'b1 && !(u_reader.first_1 == 2'd2 && u_reader.last_1 == 2'd1));
      if (u_reader.fetch_2)
        assert (u_reader.first_2[0] == 1'b0 && u_reader.last_2[0] == 1'b1 && !(u_reader.first_2 == 2'd2 && u_reader.last_2 == 2'd1));
      if (u_reader.fetch_3)
        assert (u_reader.first_3[0] == 1'b0 && u_reader.last_3[0] == 1'b1 && !(u_reader.first_3 == 2'd2 && u_reader.last_3 == 2'd1));
      if (u_reader.issuing)
        assert (reader_tile && u_reader.row <= 6'(TILE_ROWS - 1) && u_reader.word <= 3'd5);
      else if (reader_tile)
        assert (u_reader.row == 6'(TILE_ROWS) && u_reader.word == 3'd0);
      if (!reader_tile)
        assert (!u_reader.busy && !reader_start);
      if (reader_start)
        assert (u_reader.issuing && u_reader.row == 6'd0 && u_reader.word == 3'd0 && u_reader.fetch_1 == 1'b0
                && !u_reader.fetch_2 && !u_reader.fetch_3 && !u_reader.emit_valid);
      if (engine_tile_start)
        assert (u_reader.fetch_1 && !u_reader.emit_valid && sent == 10'd0);
      if (tile_start_q)
        assert (u_reader.fetch_2 && !u_reader.emit_valid && sent == 10'd0);
    end

    // the engine's count against the reader's
    if (reset_done && reset_n && engine_reset_n) begin
      assert (u_input.beat_q <= 5'd21 && u_input.row_q <= 6'(TILE_ROWS - 1));
      assert (!(reader_start && engine_tile_start) && !(reader_start && tile_start_q) && !(engine_tile_start && tile_start_q));
      if (start_flight)
        assert (u_control.state_q == STATE_IDLE && sent == 10'd0 && !engine_pixel_valid && !pixel_valid_q);
      if (u_control.state_q != STATE_ROWS || u_control.loaded_q)
        assert (u_input.beat_q == 5'd0 && u_input.row_q == 6'd0);
      if (u_control.state_q == STATE_ROWS && !u_control.loaded_q)
        assert (sent == accepted);
      if (u_control.state_q == STATE_IDLE && !u_control.loaded_q && !start_flight)
        assert (sent == 10'd0 && !engine_pixel_valid && !pixel_valid_q && !u_reader.busy);
      if (u_control.loaded_q && !start_flight)
        assert (sent == 10'(22 * TILE_ROWS) && !engine_pixel_valid && !pixel_valid_q && !u_reader.busy);
      assert (u_control.state_q <= 3'd5);
      if (u_control.state_q != STATE_IDLE && u_control.state_q != STATE_ROWS)
        assert (u_control.loaded_q);
    end
  end

endmodule
