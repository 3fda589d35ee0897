// The map: four quadrants of four macros each, one for each engine. Flush
// writes from intake and readout traffic to the far side pass a register stage,
// and the dose pass drives all four quadrants in lockstep from one scan, so one
// address serves every lane. A dose word is read, shifted out to the lane a
// pixel a cycle, and written back from the shifted-in results 15 cycles later.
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

  // Dose pass: the cycle after the scan step at which each use takes effect.
  // The exposure side has its words in at cycle 8 as well, and the write-back
  // falls between the reads of every eight cycles.
  localparam int READ = 6;
  localparam int LANE_LOAD = 8;
  localparam int WRITE_BACK = 21;

  // macro address of a quadrant row and word: 11 words a row, a row in four
  function automatic logic [7:0] word_address(input logic [6:0] quadrant_row, input logic [3:0] quadrant_word);
    logic [4:0] group;
    group = quadrant_row[6:2];
    return {group, 3'b000} + {2'b00, group, 1'b0} + {3'b000, group} + {4'd0, quadrant_word};
  endfunction

  // a map row's first word in its quadrant's macros, from a table of constants
  logic [7:0] row_base [256];

  for (genvar r = 0; r < 256; r++) begin : g_row_base
    assign row_base[r] = 8'(11 * (((r >= 88) ? r - 88 : r) / 4));
  end

  function automatic logic [3:0] quadrant_word(input logic [4:0] word);
    return (word >= 5'd11) ? 4'(word - 5'd11) : word[3:0];
  endfunction

  // flush writes: an address stage, then a crossing stage toward the east quadrants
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
  logic [7:0]   flush_address_east;
  logic [255:0] flush_data_east;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_1 <= 1'b0;
      flush_west <= 2'd0;
      flush_east <= 2'd0;
    end
    else begin
      flush_1 <= flush_valid;
      flush_west[0] <= flush_valid && flush_row < 8'd88 && flush_word < 5'd11;
      flush_west[1] <= flush_valid && flush_row >= 8'd88 && flush_word < 5'd11;
      flush_east <= {2{flush_1}} & {flush_south_1, !flush_south_1} & {2{flush_right_1}};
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
    flush_address_east <= flush_address_1;
    flush_data_east <= flush_data_1;
  end

  assign flush_address_1 = flush_base_1 + {4'd0, flush_word_1};

  // the last row is written once it has passed the longer path
  logic [3:0] done_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_delay <= 4'd0;
    end
    else begin
      done_delay <= {done_delay[2:0], intake_done};
    end
  end

  assign intake_written = done_delay[3];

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
      assign quadrant_flush[q] = flush_east[q / 2];
      assign quadrant_flush_macro[q] = flush_macro_east;
      assign quadrant_flush_address[q] = flush_address_east;
      assign quadrant_flush_data[q] = flush_data_east;
    end
  end

  // dose scan: registered step, then address and pixel masks
  logic       step_1;
  logic [6:0] step_row_1;
  logic [3:0] step_word_1;
  logic       step_last_1;
  logic       step_2;
  logic [6:0] step_row_2;
  logic [3:0] step_word_2;
  logic       step_last_2;
  logic       step_3;
  logic [1:0] step_macro_3;
  logic [7:0] step_address_3;
  logic [3:0][7:0] step_mask_3;
  logic       step_last_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_1 <= 1'b0;
      step_2 <= 1'b0;
      step_3 <= 1'b0;
    end
    else begin
      step_1 <= dose_step;
      step_2 <= step_1;
      step_3 <= step_2;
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
    step_row_2 <= step_row_1;
    step_word_2 <= step_word_1;
    step_last_2 <= step_last_1;
    step_macro_3 <= step_row_2[1:0];
    step_address_3 <= word_address(step_row_2, step_word_2);
    step_last_3 <= step_last_2;
    for (int q = 0; q < 4; q++) begin
      if (!(full_rows[q] || (half_rows[q] && step_row_2 < 7'd44))) begin
        step_mask_3[q] <= 8'h00;
      end
      else if (full_columns[q] || (half_columns[q] && step_word_2 < 4'd5)) begin
        step_mask_3[q] <= 8'hFF;
      end
      else if (half_columns[q] && step_word_2 == 4'd5) begin
        step_mask_3[q] <= 8'h0F;
      end
      else begin
        step_mask_3[q] <= 8'h00;
      end
    end
  end

  // Words in flight, from the scan to the write-back. The macro, address and
  // masks of each use leave the queue a cycle early.
  logic [WRITE_BACK:5]    step_delay;
  logic [3:0][1:0]        queue_macro;
  logic [3:0][7:0]        queue_address;
  logic [3:0][3:0][7:0]   queue_mask;
  logic [3:0]             queue_last;
  logic [1:0]             push_pointer;
  logic [1:0]             read_pointer;
  logic [1:0]             load_pointer;
  logic [1:0]             write_pointer;
  logic                   dose_read;
  logic                   lane_load;
  logic                   write_back;
  logic [1:0]             read_macro;
  logic [7:0]             read_address;
  logic [1:0]             load_macro;
  logic [3:0][7:0]        load_mask;
  logic [1:0]             write_macro;
  logic [7:0]             write_address;
  logic [3:0]             write_quadrant;

  assign dose_read = step_delay[READ];
  assign lane_load = step_delay[LANE_LOAD];
  assign write_back = step_delay[WRITE_BACK];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_delay <= '0;
      push_pointer <= 2'd0;
      read_pointer <= 2'd0;
      load_pointer <= 2'd0;
      write_pointer <= 2'd0;
      write_quadrant <= 4'd0;
      dose_written <= 1'b0;
    end
    else begin
      step_delay <= {step_delay[WRITE_BACK-1:5], step_3};
      push_pointer <= push_pointer + {1'b0, step_3};
      read_pointer <= read_pointer + {1'b0, step_delay[READ - 1]};
      load_pointer <= load_pointer + {1'b0, step_delay[LANE_LOAD - 1]};
      write_pointer <= write_pointer + {1'b0, step_delay[WRITE_BACK - 1]};
      for (int q = 0; q < 4; q++) begin
        write_quadrant[q] <= step_delay[WRITE_BACK - 1] && (queue_mask[write_pointer][q] != 8'd0);
      end
      dose_written <= step_delay[WRITE_BACK - 1] && queue_last[write_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (step_3) begin
      queue_macro[push_pointer] <= step_macro_3;
      queue_address[push_pointer] <= step_address_3;
      queue_mask[push_pointer] <= step_mask_3;
      queue_last[push_pointer] <= step_last_3;
    end
    if (step_delay[READ - 1]) begin
      read_macro <= queue_macro[read_pointer];
      read_address <= queue_address[read_pointer];
    end
    if (step_delay[LANE_LOAD - 1]) begin
      load_macro <= queue_macro[load_pointer];
      load_mask <= queue_mask[load_pointer];
    end
    if (step_delay[WRITE_BACK - 1]) begin
      write_macro <= queue_macro[write_pointer];
      write_address <= queue_address[write_pointer];
    end
  end

  // readout: a crossing stage and an address stage toward the west quadrants,
  // and one more on the way to the east ones so that both sides answer after
  // the same time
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readout_1 <= 1'b0;
      readout_2 <= 1'b0;
      readout_east <= 1'b0;
    end
    else begin
      readout_1 <= readout_request;
      readout_2 <= readout_1;
      readout_east <= readout_2 && readout_right;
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
  end

  assign readout_address = readout_base + {4'd0, readout_quadrant_word};

  logic [3:0]       quadrant_readout;
  logic [3:0][1:0]  quadrant_readout_macro;
  logic [3:0][7:0]  quadrant_readout_address;

  for (genvar q = 0; q < 4; q++) begin : g_readout
    if (q % 2 == 0) begin : g_west
      assign quadrant_readout[q] = readout_2 && !readout_right && (readout_south == (q >= 2));
      assign quadrant_readout_macro[q] = readout_macro;
      assign quadrant_readout_address[q] = readout_address;
    end
    else begin : g_east
      assign quadrant_readout[q] = readout_east && (readout_south_east == (q >= 2));
      assign quadrant_readout_macro[q] = readout_macro_east;
      assign quadrant_readout_address[q] = readout_address_east;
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
      .dose_read         (dose_read),
      .dose_write        (write_quadrant[q]),
      .dose_macro        (write_back ? write_macro : read_macro),
      .dose_address      (write_back ? write_address : read_address),
      .dose_load         (lane_load),
      .dose_load_macro   (load_macro),
      .dose_load_mask    (load_mask[q]),
      .dose_shift        (dose_active),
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

  // doses of the answered word, the west ones over a crossing stage
  logic [1:0]        side_valid;
  logic [1:0][127:0] side_doses;
  logic              west_valid;
  logic [127:0]      west_doses;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_valid <= '0;
      west_valid <= 1'b0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        side_valid[s] <= answer_valid[s][2];
      end
      west_valid <= side_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      side_doses[s] <= selected_doses[s] | selected_doses[s + 2];
    end
    west_doses <= side_doses[0];
  end

  assign readout_valid = west_valid || side_valid[1];
  assign readout_doses = west_valid ? west_doses : side_doses[1];

  read_write_apart : assert property (@(posedge clk) disable iff (!reset_n) !(dose_read && write_back));
  sides_apart : assert property (@(posedge clk) disable iff (!reset_n) !(west_valid && side_valid[1]));

endmodule
