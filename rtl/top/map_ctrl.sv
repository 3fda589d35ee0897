// The map: four quadrants of four macros each, one for each engine. Flush
// writes from intake and readout traffic to the far side pass two register
// stages, and the dose pass drives the quadrants of each side from that side's
// own copy of the scan, so one address serves both lanes of a side. A dose word
// is read, shifted out to the lane a pixel a cycle, and written back from the
// shifted-in results 15 cycles later.
module map_ctrl (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_n,
  input  logic [3:0]        quadrant_reset_n,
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
  input  logic [3:0]        tile_row_index,
  input  logic [3:0]        tile_column_index,
  input  logic [3:0]        pixel_hold,
  output logic [3:0]        tile_start,
  output logic [3:0]        pixel_valid,
  output logic [3:0][63:0]  pixel_data,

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

  // a map row's first word in its quadrant's macros, from a table of constants
  logic [7:0] row_base [256];

  for (genvar r = 0; r < 256; r++) begin : g_row_base
    assign row_base[r] = 8'(11 * (((r >= 88) ? r - 88 : r) / 4));
  end

  function automatic logic [3:0] quadrant_word(input logic [4:0] word);
    return (word >= 5'd11) ? 4'(word - 5'd11) : word[3:0];
  endfunction

  // flush writes: an address stage, then three crossing stages toward the east
  // quadrants, the address added after the first
  logic         flush_1;
  logic         flush_south_1;
  logic         flush_right_1;
  logic [1:0]   flush_macro_1;
  logic [7:0]   flush_base_1;
  logic [3:0]   flush_word_1;
  logic [7:0]   flush_address_1;
  logic [255:0] flush_data_1;
  logic [1:0]   flush_west;
  logic [1:0]   flush_east;
  logic [1:0]   flush_macro_east;
  logic [7:0]   flush_base_east;
  logic [3:0]   flush_word_east;
  logic [255:0] flush_data_east;
  logic [1:0]   flush_east_2;
  logic [1:0]   flush_macro_east_2;
  logic [7:0]   flush_address_east_2;
  logic [255:0] flush_data_east_2;
  logic [1:0]   flush_east_3;
  logic [1:0]   flush_macro_east_3;
  logic [7:0]   flush_address_east_3;
  logic [255:0] flush_data_east_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_1 <= 1'b0;
      flush_west <= 2'd0;
      flush_east <= 2'd0;
      flush_east_2 <= 2'd0;
      flush_east_3 <= 2'd0;
    end
    else begin
      flush_1 <= flush_valid;
      flush_west[0] <= flush_valid && flush_row < 8'd88 && flush_word < 5'd11;
      flush_west[1] <= flush_valid && flush_row >= 8'd88 && flush_word < 5'd11;
      flush_east <= {2{flush_1}} & {flush_south_1, !flush_south_1} & {2{flush_right_1}};
      flush_east_2 <= flush_east;
      flush_east_3 <= flush_east_2;
    end
  end

  always_ff @(posedge clk) begin
    flush_south_1 <= flush_row >= 8'd88;
    flush_right_1 <= flush_word >= 5'd11;
    flush_macro_1 <= flush_row[1:0];
    flush_base_1 <= row_base[flush_row];
    flush_word_1 <= quadrant_word(flush_word);
    flush_data_1 <= flush_data;
    flush_macro_east <= flush_macro_1;
    flush_base_east <= flush_base_1;
    flush_word_east <= flush_word_1;
    flush_data_east <= flush_data_1;
    flush_macro_east_2 <= flush_macro_east;
    flush_address_east_2 <= flush_base_east + {4'd0, flush_word_east};
    flush_data_east_2 <= flush_data_east;
    flush_macro_east_3 <= flush_macro_east_2;
    flush_address_east_3 <= flush_address_east_2;
    flush_data_east_3 <= flush_data_east_2;
  end

  assign flush_address_1 = flush_base_1 + {4'd0, flush_word_1};

  // the last row is written once it has passed the longer path
  logic [5:0] done_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_delay <= 6'd0;
    end
    else begin
      done_delay <= {done_delay[4:0], intake_done};
    end
  end

  assign intake_written = done_delay[5];

  logic [3:0]          quadrant_flush;
  logic [3:0][1:0]     quadrant_flush_macro;
  logic [3:0][7:0]     quadrant_flush_address;
  logic [3:0][255:0]   quadrant_flush_data;

  for (genvar q = 0; q < 4; q++) begin : g_flush
    if (q % 2 == 0) begin : g_west
      assign quadrant_flush[q] = flush_west[q / 2];
      assign quadrant_flush_macro[q] = flush_macro_1;
      assign quadrant_flush_address[q] = flush_address_1;
      assign quadrant_flush_data[q] = flush_data_1;
    end
    else begin : g_east
      assign quadrant_flush[q] = flush_east_3[q / 2];
      assign quadrant_flush_macro[q] = flush_macro_east_3;
      assign quadrant_flush_address[q] = flush_address_east_3;
      assign quadrant_flush_data[q] = flush_data_east_3;
    end
  end

  // dose scan, one copy for each side
  logic [1:0]            side_shift;
  logic [1:0]            side_dose_read;
  logic [1:0]            side_lane_load;
  logic [1:0]            side_write_back;
  logic [1:0][1:0]       side_read_macro;
  logic [1:0][7:0]       side_read_address;
  logic [1:0][1:0]       side_load_macro;
  logic [1:0][3:0][7:0]  side_load_mask;
  logic [1:0][1:0]       side_write_macro;
  logic [1:0][7:0]       side_write_address;
  logic [1:0][3:0]       side_write_quadrant;
  logic [1:0]            side_written;

  for (genvar side = 0; side < 2; side++) begin : g_scan
    map_scan u_scan (
      .clk                 (clk),
      .reset_n             (reset_n),
      .cfg_tiles_minus_one (cfg_tiles_minus_one),
      .dose_active         (dose_active),
      .dose_step           (dose_step),
      .dose_row            (dose_row),
      .dose_word           (dose_word),
      .dose_last           (dose_last),
      .shift               (side_shift[side]),
      .dose_read           (side_dose_read[side]),
      .lane_load           (side_lane_load[side]),
      .write_back          (side_write_back[side]),
      .read_macro          (side_read_macro[side]),
      .read_address        (side_read_address[side]),
      .load_macro          (side_load_macro[side]),
      .load_mask           (side_load_mask[side]),
      .write_macro         (side_write_macro[side]),
      .write_address       (side_write_address[side]),
      .write_quadrant      (side_write_quadrant[side]),
      .dose_written        (side_written[side])
    );
  end

  // both copies finish in the same cycle
  assign dose_written = side_written[0];

  // readout: a crossing stage, an address stage and a second crossing stage
  // toward the west quadrants, and two more on the way to the east ones so that
  // both sides answer after the same time, as the west answers cross two stages
  // back
  logic       readout_1;
  logic [7:0] readout_row_1;
  logic [4:0] readout_word_1;
  logic       readout_2;
  logic       readout_south;
  logic       readout_right;
  logic [1:0] readout_macro;
  logic [7:0] readout_base;
  logic [3:0] readout_quadrant_word;
  logic [7:0] readout_address;
  logic       readout_east;
  logic       readout_south_east;
  logic [1:0] readout_macro_east;
  logic [7:0] readout_address_east;
  logic       readout_east_2;
  logic       readout_south_east_2;
  logic [1:0] readout_macro_east_2;
  logic [7:0] readout_address_east_2;
  logic       readout_east_3;
  logic       readout_south_east_3;
  logic [1:0] readout_macro_east_3;
  logic [7:0] readout_address_east_3;
  logic [1:0] readout_west;
  logic [1:0] readout_macro_west;
  logic [7:0] readout_address_west;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readout_1 <= 1'b0;
      readout_2 <= 1'b0;
      readout_east <= 1'b0;
      readout_east_2 <= 1'b0;
      readout_east_3 <= 1'b0;
      readout_west <= 2'd0;
    end
    else begin
      readout_1 <= readout_request;
      readout_2 <= readout_1;
      readout_east <= readout_2 && readout_right;
      readout_east_2 <= readout_east;
      readout_east_3 <= readout_east_2;
      readout_west <= {2{readout_2 && !readout_right}} & {readout_south, !readout_south};
    end
  end

  always_ff @(posedge clk) begin
    readout_row_1 <= readout_row;
    readout_word_1 <= readout_word;
    readout_south <= readout_row_1 >= 8'd88;
    readout_right <= readout_word_1 >= 5'd11;
    readout_macro <= readout_row_1[1:0];
    readout_base <= row_base[readout_row_1];
    readout_quadrant_word <= quadrant_word(readout_word_1);
    readout_south_east <= readout_south;
    readout_macro_east <= readout_macro;
    readout_address_east <= readout_address;
    readout_south_east_2 <= readout_south_east;
    readout_macro_east_2 <= readout_macro_east;
    readout_address_east_2 <= readout_address_east;
    readout_south_east_3 <= readout_south_east_2;
    readout_macro_east_3 <= readout_macro_east_2;
    readout_address_east_3 <= readout_address_east_2;
    readout_macro_west <= readout_macro;
    readout_address_west <= readout_address;
  end

  assign readout_address = readout_base + {4'd0, readout_quadrant_word};

  logic [3:0]       quadrant_readout;
  logic [3:0][1:0]  quadrant_readout_macro;
  logic [3:0][7:0]  quadrant_readout_address;

  for (genvar q = 0; q < 4; q++) begin : g_readout
    if (q % 2 == 0) begin : g_west
      assign quadrant_readout[q] = readout_west[q / 2];
      assign quadrant_readout_macro[q] = readout_macro_west;
      assign quadrant_readout_address[q] = readout_address_west;
    end
    else begin : g_east
      assign quadrant_readout[q] = readout_east_3 && (readout_south_east_3 == (q >= 2));
      assign quadrant_readout_macro[q] = readout_macro_east_3;
      assign quadrant_readout_address[q] = readout_address_east_3;
    end
  end

  // answers: which macro of which quadrant, until the read register holds the word
  logic [1:0][2:0]       answer_valid;
  logic [3:0][2:0][3:0]  answer_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= '0;
      answer_select <= '0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        answer_valid[s] <= {answer_valid[s][1:0], quadrant_readout[s] || quadrant_readout[s + 2]};
      end
      for (int q = 0; q < 4; q++) begin
        answer_select[q] <= {answer_select[q][1:0], quadrant_readout[q] ? (4'b0001 << quadrant_readout_macro[q]) : 4'b0000};
      end
    end
  end

  // quadrants
  logic [3:0][127:0] selected_doses;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    map_quadrant u_quadrant (
      .clk               (clk),
      .scan_en           (scan_en),
      .reset_n           (quadrant_reset_n[q]),
      .flush_write       (quadrant_flush[q]),
      .flush_macro       (quadrant_flush_macro[q]),
      .flush_address     (quadrant_flush_address[q]),
      .flush_data        (quadrant_flush_data[q]),
      .tile_begin        (tile_begin[q]),
      .tile_row_index    (tile_row_index[q]),
      .tile_column_index (tile_column_index[q]),
      .pixel_hold        (pixel_hold[q]),
      .tile_start        (tile_start[q]),
      .pixel_valid       (pixel_valid[q]),
      .pixel_data        (pixel_data[q]),
      .dose_read         (side_dose_read[q % 2]),
      .dose_write        (side_write_quadrant[q % 2][q]),
      .dose_macro        (side_write_back[q % 2] ? side_write_macro[q % 2] : side_read_macro[q % 2]),
      .dose_address      (side_write_back[q % 2] ? side_write_address[q % 2] : side_read_address[q % 2]),
      .dose_load         (side_lane_load[q % 2]),
      .dose_load_macro   (side_load_macro[q % 2]),
      .dose_load_mask    (side_load_mask[q % 2][q]),
      .dose_shift        (side_shift[q % 2]),
      .lane_valid        (lane_valid[q]),
      .lane_density      (lane_density[q]),
      .lane_dose         (lane_dose[q]),
      .lane_result       (lane_result[q]),
      .readout_read      (quadrant_readout[q]),
      .readout_macro     (quadrant_readout_macro[q]),
      .readout_address   (quadrant_readout_address[q]),
      .select_macro      (answer_select[q][2]),
      .selected_doses    (selected_doses[q])
    );
  end

  // doses of the answered word, registered beside each quadrant, then merged
  // for each side, the west ones over two crossing stages
  logic [3:0][127:0] quadrant_doses;
  logic [1:0]        quadrant_valid;
  logic [1:0]        side_valid;
  logic [1:0][127:0] side_doses;
  logic [1:0]        west_valid;
  logic [1:0][127:0] west_doses;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quadrant_valid <= '0;
      side_valid <= '0;
      west_valid <= '0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        quadrant_valid[s] <= answer_valid[s][2];
      end
      side_valid <= quadrant_valid;
      west_valid <= {west_valid[0], side_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    quadrant_doses <= selected_doses;
    for (int s = 0; s < 2; s++) begin
      side_doses[s] <= quadrant_doses[s] | quadrant_doses[s + 2];
    end
    west_doses <= {west_doses[0], side_doses[0]};
  end

  assign readout_valid = west_valid[1] || side_valid[1];
  assign readout_doses = west_valid[1] ? west_doses[1] : side_doses[1];

  // Assertions judge nothing before the first reset, because the flops that they
  // read hold their start values until then. The flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  sides_apart : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(west_valid[1] && side_valid[1]));

endmodule
