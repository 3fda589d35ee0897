// The map: four quadrants of four macros each, one for each engine. Flush
// writes from intake and readout traffic to the far side pass register stages,
// and the dose pass drives all four quadrants in lockstep from one scan, so one
// address serves every lane. A dose word is read, shifted out to the lane a
// pixel a cycle, and written back from the shifted-in results 17 cycles later.
module map_ctrl (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [1:0]        cfg_tiles_minus_one,

  // flush writes from intake
  input  logic              flush_valid,
  input  logic [7:0]        flush_row,
  input  logic [4:0]        flush_word,
  input  logic [255:0]      flush_data,
  input  logic              intake_done,
  output logic              intake_written,

  // tiles
  input  logic [3:0]        tile_begin,
  input  logic              tile_row_index,
  input  logic              tile_column_index,
  input  logic [3:0]        pixel_hold,
  output logic [3:0]        tile_start,
  output logic [3:0]        pixel_valid,
  output logic [3:0][63:0]  pixel_data,
  output logic              readers_busy,

  // dose pass
  input  logic              dose_active,
  input  logic              dose_step,
  input  logic [6:0]        dose_row,
  input  logic [3:0]        dose_word,
  input  logic              dose_last,
  output logic [3:0]        lane_valid,
  output logic [3:0][15:0]  lane_density,
  output logic [3:0][15:0]  lane_dose,
  input  logic [3:0][31:0]  lane_result,
  output logic              dose_written,

  // readout
  input  logic              readout_request,
  input  logic [7:0]        readout_row,
  input  logic [4:0]        readout_word,
  output logic              readout_valid,
  output logic [127:0]      readout_doses
);

  localparam int CROSSING_STAGES = 2;
  localparam int WRITE_BACK = 17;
  localparam int LANE_LOAD = 4;

  // quadrant row and word address of a map row and word
  function automatic logic [7:0] word_address(input logic [6:0] quadrant_row, input logic [3:0] quadrant_word);
    logic [4:0] group;
    group = quadrant_row[6:2];
    return {group, 3'b000} + {2'b00, group, 1'b0} + {3'b000, group} + {4'd0, quadrant_word};
  endfunction

  // flush stage, then two more toward the east quadrants
  logic         flush_1;
  logic [1:0]   flush_quadrant_1;
  logic [1:0]   flush_macro_1;
  logic [7:0]   flush_address_1;
  logic [255:0] flush_data_1;
  logic [CROSSING_STAGES-1:0]         flush_east;
  logic [CROSSING_STAGES-1:0]         flush_south_east;
  logic [CROSSING_STAGES-1:0][1:0]    flush_macro_east;
  logic [CROSSING_STAGES-1:0][7:0]    flush_address_east;
  logic [CROSSING_STAGES-1:0][255:0]  flush_data_east;
  logic         flush_south;
  logic         flush_right;
  logic [6:0]   flush_quadrant_row;
  logic [3:0]   flush_quadrant_word;

  assign flush_south = flush_row >= 8'd88;
  assign flush_right = flush_word >= 5'd11;
  assign flush_quadrant_row = flush_south ? 7'(flush_row - 8'd88) : flush_row[6:0];
  assign flush_quadrant_word = flush_right ? 4'(flush_word - 5'd11) : flush_word[3:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_1 <= 1'b0;
      flush_east <= '0;
    end
    else begin
      flush_1 <= flush_valid;
      flush_east[0] <= flush_1 && flush_quadrant_1[0];
      for (int i = 1; i < CROSSING_STAGES; i++) begin
        flush_east[i] <= flush_east[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flush_quadrant_1 <= {flush_south, flush_right};
    flush_macro_1 <= flush_row[1:0];
    flush_address_1 <= word_address(flush_quadrant_row, flush_quadrant_word);
    flush_data_1 <= flush_data;
    flush_south_east[0] <= flush_quadrant_1[1];
    flush_macro_east[0] <= flush_macro_1;
    flush_address_east[0] <= flush_address_1;
    flush_data_east[0] <= flush_data_1;
    for (int i = 1; i < CROSSING_STAGES; i++) begin
      flush_south_east[i] <= flush_south_east[i - 1];
      flush_macro_east[i] <= flush_macro_east[i - 1];
      flush_address_east[i] <= flush_address_east[i - 1];
      flush_data_east[i] <= flush_data_east[i - 1];
    end
  end

  // the last row is written once it has passed the longest path
  logic [CROSSING_STAGES+2:0] done_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_delay <= '0;
    end
    else begin
      done_delay <= {done_delay[CROSSING_STAGES+1:0], intake_done};
    end
  end

  assign intake_written = done_delay[CROSSING_STAGES + 2];

  logic [3:0]          quadrant_flush;
  logic [3:0][1:0]     quadrant_flush_macro;
  logic [3:0][7:0]     quadrant_flush_address;
  logic [3:0][255:0]   quadrant_flush_data;

  for (genvar q = 0; q < 4; q++) begin : g_flush
    if (q % 2 == 0) begin : g_west
      assign quadrant_flush[q] = flush_1 && flush_quadrant_1 == 2'(q);
      assign quadrant_flush_macro[q] = flush_macro_1;
      assign quadrant_flush_address[q] = flush_address_1;
      assign quadrant_flush_data[q] = flush_data_1;
    end
    else begin : g_east
      assign quadrant_flush[q] = flush_east[CROSSING_STAGES - 1] && (flush_south_east[CROSSING_STAGES - 1] == (q >= 2));
      assign quadrant_flush_macro[q] = flush_macro_east[CROSSING_STAGES - 1];
      assign quadrant_flush_address[q] = flush_address_east[CROSSING_STAGES - 1];
      assign quadrant_flush_data[q] = flush_data_east[CROSSING_STAGES - 1];
    end
  end

  // dose scan: registered step, then address and pixel masks
  logic       step_1;
  logic [6:0] step_row_1;
  logic [3:0] step_word_1;
  logic       step_last_1;
  logic       step_2;
  logic [1:0] step_macro_2;
  logic [7:0] step_address_2;
  logic [3:0][7:0] step_mask_2;
  logic       step_last_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_1 <= 1'b0;
      step_2 <= 1'b0;
    end
    else begin
      step_1 <= dose_step;
      step_2 <= step_1;
    end
  end

  // quadrant extents: north and west 88 from two tiles up, south and east
  // 44 at three tiles and 88 at four
  logic [3:0] full_rows;
  logic [3:0] half_rows;
  logic [3:0] full_columns;
  logic [3:0] half_columns;

  for (genvar q = 0; q < 4; q++) begin : g_extent
    if (q >= 2) begin : g_south
      assign full_rows[q] = cfg_tiles_minus_one == 2'd3;
      assign half_rows[q] = cfg_tiles_minus_one == 2'd2;
    end
    else begin : g_north
      assign full_rows[q] = cfg_tiles_minus_one != 2'd0;
      assign half_rows[q] = cfg_tiles_minus_one == 2'd0;
    end
    if (q % 2 == 1) begin : g_east
      assign full_columns[q] = cfg_tiles_minus_one == 2'd3;
      assign half_columns[q] = cfg_tiles_minus_one == 2'd2;
    end
    else begin : g_west
      assign full_columns[q] = cfg_tiles_minus_one != 2'd0;
      assign half_columns[q] = cfg_tiles_minus_one == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    step_row_1 <= dose_row;
    step_word_1 <= dose_word;
    step_last_1 <= dose_last;
    step_macro_2 <= step_row_1[1:0];
    step_address_2 <= word_address(step_row_1, step_word_1);
    step_last_2 <= step_last_1;
    for (int q = 0; q < 4; q++) begin
      if (!(full_rows[q] || (half_rows[q] && step_row_1 < 7'd44))) begin
        step_mask_2[q] <= 8'h00;
      end
      else if (full_columns[q] || (half_columns[q] && step_word_1 < 4'd5)) begin
        step_mask_2[q] <= 8'hFF;
      end
      else if (half_columns[q] && step_word_1 == 4'd5) begin
        step_mask_2[q] <= 8'h0F;
      end
      else begin
        step_mask_2[q] <= 8'h00;
      end
    end
  end

  // words in flight, from read to write-back
  logic [WRITE_BACK+2:3]  step_delay;
  logic [3:0][1:0]        queue_macro;
  logic [3:0][7:0]        queue_address;
  logic [3:0][3:0][7:0]   queue_mask;
  logic [3:0]             queue_last;
  logic [1:0]             push_pointer;
  logic [1:0]             load_pointer;
  logic [1:0]             write_pointer;
  logic                   lane_load;
  logic                   write_back;
  logic [3:0]             write_quadrant;

  assign lane_load = step_delay[LANE_LOAD + 2];
  assign write_back = step_delay[WRITE_BACK + 2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_delay <= '0;
      push_pointer <= 2'd0;
      load_pointer <= 2'd0;
      write_pointer <= 2'd0;
      dose_written <= 1'b0;
    end
    else begin
      step_delay <= {step_delay[WRITE_BACK+1:3], step_2};
      push_pointer <= push_pointer + {1'b0, step_2};
      load_pointer <= load_pointer + {1'b0, lane_load};
      write_pointer <= write_pointer + {1'b0, write_back};
      dose_written <= write_back && queue_last[write_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (step_2) begin
      queue_macro[push_pointer] <= step_macro_2;
      queue_address[push_pointer] <= step_address_2;
      queue_mask[push_pointer] <= step_mask_2;
      queue_last[push_pointer] <= step_last_2;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_write
    assign write_quadrant[q] = write_back && (queue_mask[write_pointer][q] != 8'd0);
  end

  // readout: two stages toward the map, two more for the east quadrants
  // so that both sides answer after the same number of cycles
  logic       readout_1;
  logic [7:0] readout_row_1;
  logic [4:0] readout_word_1;
  logic       readout_2;
  logic [1:0] readout_quadrant_2;
  logic [1:0] readout_macro_2;
  logic [7:0] readout_address_2;
  logic       readout_south;
  logic       readout_right;

  assign readout_south = readout_row_1 >= 8'd88;
  assign readout_right = readout_word_1 >= 5'd11;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readout_1 <= 1'b0;
      readout_2 <= 1'b0;
    end
    else begin
      readout_1 <= readout_request;
      readout_2 <= readout_1;
    end
  end

  always_ff @(posedge clk) begin
    readout_row_1 <= readout_row;
    readout_word_1 <= readout_word;
    readout_quadrant_2 <= {readout_south, readout_right};
    readout_macro_2 <= readout_row_1[1:0];
    readout_address_2 <= word_address(readout_south ? 7'(readout_row_1 - 8'd88) : readout_row_1[6:0],
                                      readout_right ? 4'(readout_word_1 - 5'd11) : readout_word_1[3:0]);
  end

  logic [CROSSING_STAGES-1:0]       readout_east;
  logic [CROSSING_STAGES-1:0]       readout_south_east;
  logic [CROSSING_STAGES-1:0][1:0]  readout_macro_east;
  logic [CROSSING_STAGES-1:0][7:0]  readout_address_east;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readout_east <= '0;
    end
    else begin
      readout_east[0] <= readout_2 && readout_quadrant_2[0];
      for (int i = 1; i < CROSSING_STAGES; i++) begin
        readout_east[i] <= readout_east[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    readout_south_east[0] <= readout_quadrant_2[1];
    readout_macro_east[0] <= readout_macro_2;
    readout_address_east[0] <= readout_address_2;
    for (int i = 1; i < CROSSING_STAGES; i++) begin
      readout_south_east[i] <= readout_south_east[i - 1];
      readout_macro_east[i] <= readout_macro_east[i - 1];
      readout_address_east[i] <= readout_address_east[i - 1];
    end
  end

  logic [3:0]       quadrant_readout;
  logic [3:0][1:0]  quadrant_readout_macro;
  logic [3:0][7:0]  quadrant_readout_address;

  for (genvar q = 0; q < 4; q++) begin : g_readout
    if (q % 2 == 0) begin : g_west
      assign quadrant_readout[q] = readout_2 && readout_quadrant_2 == 2'(q);
      assign quadrant_readout_macro[q] = readout_macro_2;
      assign quadrant_readout_address[q] = readout_address_2;
    end
    else begin : g_east
      assign quadrant_readout[q] = readout_east[CROSSING_STAGES - 1] && (readout_south_east[CROSSING_STAGES - 1] == (q >= 2));
      assign quadrant_readout_macro[q] = readout_macro_east[CROSSING_STAGES - 1];
      assign quadrant_readout_address[q] = readout_address_east[CROSSING_STAGES - 1];
    end
  end

  // answers: which quadrant and macro, until the read register holds the word
  logic [1:0][2:0]      answer_valid;
  logic [1:0][2:0]      answer_south;
  logic [1:0][2:0][1:0] answer_macro;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= '0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        answer_valid[s] <= {answer_valid[s][1:0], quadrant_readout[s] || quadrant_readout[s + 2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      answer_south[s] <= {answer_south[s][1:0], quadrant_readout[s + 2]};
      answer_macro[s] <= {answer_macro[s][1:0], quadrant_readout[s + 2] ? quadrant_readout_macro[s + 2] : quadrant_readout_macro[s]};
    end
  end

  // quadrants
  logic [3:0][255:0] selected_word;
  logic [3:0]        reader_busy;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    map_quadrant u_quadrant (
      .clk               (clk),
      .reset_n           (reset_n),
      .flush_write       (quadrant_flush[q]),
      .flush_macro       (quadrant_flush_macro[q]),
      .flush_address     (quadrant_flush_address[q]),
      .flush_data        (quadrant_flush_data[q]),
      .tile_begin        (tile_begin[q]),
      .tile_row_index    (tile_row_index),
      .tile_column_index (tile_column_index),
      .pixel_hold        (pixel_hold[q]),
      .tile_start        (tile_start[q]),
      .pixel_valid       (pixel_valid[q]),
      .pixel_data        (pixel_data[q]),
      .tile_busy         (reader_busy[q]),
      .dose_read         (step_2),
      .dose_write        (write_quadrant[q]),
      .dose_macro        (write_back ? queue_macro[write_pointer] : step_macro_2),
      .dose_address      (write_back ? queue_address[write_pointer] : step_address_2),
      .dose_load         (lane_load),
      .dose_load_macro   (queue_macro[load_pointer]),
      .dose_load_mask    (queue_mask[load_pointer][q]),
      .dose_shift        (dose_active),
      .lane_valid        (lane_valid[q]),
      .lane_density      (lane_density[q]),
      .lane_dose         (lane_dose[q]),
      .lane_result       (lane_result[q]),
      .readout_read      (quadrant_readout[q]),
      .readout_macro     (quadrant_readout_macro[q]),
      .readout_address   (quadrant_readout_address[q]),
      .select_macro      (answer_macro[q % 2][2]),
      .selected_word     (selected_word[q])
    );
  end

  assign readers_busy = reader_busy != 4'd0;

  // doses of the answered word, west over two crossing stages
  logic [1:0]        side_valid;
  logic [1:0][127:0] side_doses;
  logic [CROSSING_STAGES-1:0]        west_valid;
  logic [CROSSING_STAGES-1:0][127:0] west_doses;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_valid <= '0;
      west_valid <= '0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        side_valid[s] <= answer_valid[s][2];
      end
      west_valid[0] <= side_valid[0];
      for (int i = 1; i < CROSSING_STAGES; i++) begin
        west_valid[i] <= west_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 8; p++) begin
        side_doses[s][16 * p +: 16] <= answer_south[s][2] ? selected_word[s + 2][32 * p +: 16] : selected_word[s][32 * p +: 16];
      end
    end
    west_doses[0] <= side_doses[0];
    for (int i = 1; i < CROSSING_STAGES; i++) begin
      west_doses[i] <= west_doses[i - 1];
    end
  end

  assign readout_valid = west_valid[CROSSING_STAGES - 1] || side_valid[1];
  assign readout_doses = west_valid[CROSSING_STAGES - 1] ? west_doses[CROSSING_STAGES - 1] : side_doses[1];

  read_write_apart : assert property (@(posedge clk) disable iff (!reset_n) !(step_2 && write_back));
  sides_apart : assert property (@(posedge clk) disable iff (!reset_n) !(west_valid[CROSSING_STAGES - 1] && side_valid[1]));

endmodule
