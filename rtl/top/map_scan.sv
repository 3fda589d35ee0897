// The dose scan's timing for the quadrants of one side: the step comes in
// through two copy stages of its own, and each word's macro, address and pixel
// masks wait in a small queue for the read, the lane load and the write-back.
module map_scan (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       cfg_tiles_minus_one,

  input  logic             dose_active,
  input  logic             dose_step,
  input  logic [6:0]       dose_row,
  input  logic [3:0]       dose_word,
  input  logic             dose_last,

  output logic             shift,
  output logic             dose_read,
  output logic             lane_load,
  output logic             write_back,
  output logic [1:0]       read_macro,
  output logic [7:0]       read_address,
  output logic [1:0]       load_macro,
  output logic [3:0][7:0]  load_mask,
  output logic [1:0]       write_macro,
  output logic [7:0]       write_address,
  output logic [3:0]       write_quadrant,
  output logic             dose_written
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

  // copy stages
  logic [1:0]       copy_active;
  logic [1:0]       copy_step;
  logic [1:0][6:0]  copy_row;
  logic [1:0][3:0]  copy_word;
  logic [1:0]       copy_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_active <= '0;
      copy_step <= '0;
    end
    else begin
      copy_active <= {copy_active[0], dose_active};
      copy_step <= {copy_step[0], dose_step};
    end
  end

  always_ff @(posedge clk) begin
    copy_row <= {copy_row[0], dose_row};
    copy_word <= {copy_word[0], dose_word};
    copy_last <= {copy_last[0], dose_last};
  end

  assign shift = copy_active[1];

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
      step_1 <= copy_step[1];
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
    step_row_1 <= copy_row[1];
    step_word_1 <= copy_word[1];
    step_last_1 <= copy_last[1];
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

  // Assertions judge nothing before the first reset, because the flops that they
  // read hold their start values until then. The flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_write_apart : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(dose_read && write_back));

endmodule
