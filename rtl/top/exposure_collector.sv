// Collects one engine's output beats into exposure groups of eight pixels and
// hands each group on as one read-add-write request, to its own side's banks or,
// through the crossing stage, to the other side's. Beats first pass a FIFO deep
// enough for everything the engine may still send once out_hold is raised, so the
// group builder may stall while the banks are busy without losing a beat.
module exposure_collector
  import fec_pkg::*;
#(
  parameter int QUADRANT_ROW = 0,
  parameter int QUADRANT_COLUMN = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,

  // tile in the engine
  input  logic         tile_begin,
  input  logic         tile_row_index,
  input  logic         tile_column_index,

  // engine output beats
  input  logic         beat_valid,
  input  logic [31:0]  beat_data,
  input  logic [5:0]  beat_row,
  input  logic [4:0]  beat_pair,
  input  logic         hold_all,
  output logic         out_hold,

  // requests to the own side
  output logic         local_valid,
  output logic [139:0] local_request,
  input  logic         local_grant,

  // requests to the other side
  output logic         remote_valid,
  output logic [139:0] remote_request,
  input  logic         remote_credit,

  output logic         busy
);

  localparam int DEPTH = 21;
  // beats that can still arrive once the count reaches the hold level: the
  // engine's own slack, the hold register on both sides, and six stages back
  localparam int ARRIVALS = HOLD_SLACK + 8;
  localparam int HOLD_LEVEL = DEPTH - ARRIVALS - 2;
  localparam int REMOTE_CREDITS = 2;
  localparam int LOCAL_DEPTH = 3;
  localparam logic LOCAL_SIDE = QUADRANT_COLUMN[0];

  // tile origin: the first exposure row as the slot of its block of five
  // (13 x row div 5) and its remainder, and the first column pair
  logic [8:0] base_slot;
  logic [2:0] base_remainder;
  logic       base_bottom;
  logic [6:0] base_column;

  always_ff @(posedge clk) begin
    if (tile_begin) begin
      case ({QUADRANT_ROW[0], tile_row_index})
        2'b00: begin
          base_slot <= 9'd0;
          base_remainder <= 3'd0;
        end
        2'b01: begin
          base_slot <= 9'd104;
          base_remainder <= 3'd4;
        end
        2'b10: begin
          base_slot <= 9'd221;
          base_remainder <= 3'd3;
        end
        default: begin
          base_slot <= 9'd338;
          base_remainder <= 3'd2;
        end
      endcase
      base_bottom <= QUADRANT_ROW != 0 && tile_row_index;
      base_column <= (QUADRANT_COLUMN != 0) ? (tile_column_index ? 7'd66 : 7'd44) : (tile_column_index ? 7'd22 : 7'd0);
    end
  end

  // entry stage 1: column pair
  logic        first_valid;
  logic [5:0]  first_row;
  logic [6:0]  first_column;
  logic        first_last;
  logic        first_start;
  logic [31:0] first_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end
    else begin
      first_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_row <= beat_row;
    first_column <= base_column + {2'b00, beat_pair};
    first_last <= beat_pair == 5'd31;
    first_start <= beat_pair == 5'd0;
    first_data <= beat_data;
  end

  // entry stage 2: tile row split by five, side, group and place
  logic [7:0] row_slot;
  logic [2:0] row_remainder;
  logic       side;
  logic [5:0] offset;

  row_split u_split (
    .row        (first_row),
    .block_slot (row_slot),
    .remainder  (row_remainder)
  );

  assign side = first_column >= 7'd49;
  assign offset = side ? 6'(first_column - 7'd49) : first_column[5:0];

  logic        split_valid;
  logic [7:0]  split_slot;
  logic [2:0]  split_remainder;
  logic        split_bottom_row;
  logic        split_side;
  logic [3:0]  split_group;
  logic [1:0]  split_place;
  logic        split_end;
  logic        split_start;
  logic [31:0] split_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_valid <= 1'b0;
    end
    else begin
      split_valid <= first_valid;
    end
  end

  // the 49th pair of a side is the two-pixel group 12
  always_ff @(posedge clk) begin
    split_slot <= row_slot;
    split_remainder <= row_remainder;
    split_bottom_row <= first_row == 6'd63;
    split_side <= side;
    split_group <= offset[5:2];
    split_place <= offset[1:0];
    split_end <= (offset[1:0] == 2'd3) || first_last || (offset == 6'd48);
    split_start <= first_start;
    split_data <= first_data;
  end

  // entry stage 3: the exposure row's block slot and remainder; row 195 is
  // the bottom tiles' last output row
  logic [3:0] remainder_sum;
  logic       remainder_carry;

  assign remainder_sum = {1'b0, base_remainder} + {1'b0, split_remainder};
  assign remainder_carry = remainder_sum >= 4'd5;

  logic        second_valid;
  logic [8:0]  second_slot;
  logic        second_last_block;
  logic [2:0]  second_remainder;
  logic        second_side;
  logic [3:0]  second_group;
  logic [1:0]  second_place;
  logic        second_end;
  logic        second_start;
  logic [31:0] second_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end
    else begin
      second_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_slot <= base_slot + {1'b0, split_slot} + (remainder_carry ? 9'd13 : 9'd0);
    second_last_block <= base_bottom && split_bottom_row;
    second_remainder <= remainder_carry ? 3'(remainder_sum - 4'd5) : remainder_sum[2:0];
    second_side <= split_side;
    second_group <= split_group;
    second_place <= split_place;
    second_end <= split_end;
    second_start <= split_start;
    second_data <= split_data;
  end

  // entry stage 4: bank, word and half, then into the FIFO
  logic [2:0] second_bank;
  logic [7:0] second_word;
  logic       second_half;

  exposure_address u_address (
    .block_slot (second_slot),
    .last_block (second_last_block),
    .remainder  (second_remainder),
    .group      (second_group),
    .bank       (second_bank),
    .word       (second_word),
    .half       (second_half)
  );

  logic        third_valid;
  logic [2:0]  third_bank;
  logic [7:0]  third_word;
  logic        third_half;
  logic        third_side;
  logic [1:0]  third_place;
  logic        third_end;
  logic [31:0] third_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      third_valid <= 1'b0;
    end
    else begin
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    third_bank <= second_bank;
    third_word <= second_word;
    third_half <= second_half;
    third_side <= second_side;
    third_place <= second_place;
    third_end <= second_end;
    third_data <= second_data;
  end

  // FIFO entry: end, place, side, half, word, bank, data. The oldest entry
  // waits in a head register so that the builder does not see the array's
  // read multiplexer.
  logic [DEPTH-2:0][47:0] entries;
  logic [47:0]       incoming;
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;
  logic [5:0]        stored;
  logic [5:0]        count;
  logic              push;
  logic              pop;
  logic [47:0]       head;
  logic              head_valid;
  logic              head_load;
  logic              to_array;

  assign push = third_valid;
  assign incoming = {third_end, third_place, third_side, third_half, third_word, third_bank, third_data};
  assign head_load = !head_valid || pop;
  assign to_array = push && !(head_load && stored == 6'd0);
  assign count = stored + {5'd0, head_valid};

  // every entry and the head load behind gates of their own
  for (genvar e = 0; e < DEPTH - 1; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((to_array && write_pointer == 5'(e)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[e] <= incoming;
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (stored != 6'd0) ? entries[read_pointer] : incoming;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      stored <= 6'd0;
      head_valid <= 1'b0;
    end
    else begin
      if (to_array) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 2)) ? 5'd0 : write_pointer + 5'd1;
      end
      if (head_load && stored != 6'd0) begin
        read_pointer <= (read_pointer == 5'(DEPTH - 2)) ? 5'd0 : read_pointer + 5'd1;
      end
      stored <= stored + {5'd0, to_array} - {5'd0, head_load && stored != 6'd0};
      if (head_load) begin
        head_valid <= (stored != 6'd0) || push;
      end
    end
  end

  assign out_hold = hold_all || (count >= 6'(HOLD_LEVEL));

  // head fields
  logic [31:0] head_data;
  logic [2:0]  head_bank;
  logic [7:0]  head_word;
  logic        head_half;
  logic        head_side;
  logic [1:0]  head_place;
  logic        head_end;

  assign head_data = head[31:0];
  assign head_bank = head[34:32];
  assign head_word = head[42:35];
  assign head_half = head[43];
  assign head_side = head[44];
  assign head_place = head[45 +: 2];
  assign head_end = head[47];

  // Groups are built in place, in the local queue's tail entry or in the remote
  // register. The first beat of a group clears the other places, because the
  // banks add every place of a request.
  logic         building;
  logic [1:0]   local_count;
  logic [1:0]   local_write;
  logic [1:0]   local_read;
  logic [1:0]   credits;
  logic         to_local;
  logic         can_start;
  logic         finish;
  logic [3:0]   place_load;
  logic [3:0][31:0] place_data;

  assign to_local = head_side == LOCAL_SIDE;
  assign can_start = to_local ? (local_count != 2'(LOCAL_DEPTH)) : (credits != 2'd0);
  assign pop = head_valid && (building || can_start);
  assign finish = pop && head_end;

  // a beat loads its own place, and the first beat of a group also zeros the others
  for (genvar p = 0; p < 4; p++) begin : g_place
    assign place_load[p] = !building || head_place == 2'(p);
    assign place_data[p] = (head_place == 2'(p)) ? head_data : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      building <= 1'b0;
    end
    else if (pop) begin
      building <= !head_end;
    end
  end

  // local queue, the group being built included; each place and the address
  // of an entry sit behind their own gate
  logic [LOCAL_DEPTH-1:0][139:0] local_entries;

  // The read pointer selects 140 bits, so every slice of 35 bits takes it
  // from a copy of its own, placed beside it.
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 140 / SLICES;

  logic [SLICES-1:0][1:0] request_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_select <= '0;
    end
    else if (local_grant) begin
      for (int k = 0; k < SLICES; k++) begin
        request_select[k] <= (request_select[k] == 2'(LOCAL_DEPTH - 1)) ? 2'd0 : request_select[k] + 2'd1;
      end
    end
  end

  assign local_valid = local_count != 2'd0;

  for (genvar k = 0; k < SLICES; k++) begin : g_request_slice
    assign local_request[SLICE_BITS * k +: SLICE_BITS] = local_entries[request_select[k]][SLICE_BITS * k +: SLICE_BITS];
  end

  for (genvar e = 0; e < LOCAL_DEPTH; e++) begin : g_local
    logic address_clk;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      ((pop && to_local && !building && local_write == 2'(e)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      local_entries[e][139:128] <= {head_bank, head_word, head_half};
    end

    for (genvar p = 0; p < 4; p++) begin : g_place
      logic place_clk;

      clock_gate u_place_gate (
        .clk         (clk),
        .enable      ((pop && to_local && place_load[p] && local_write == 2'(e)) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        local_entries[e][32 * p +: 32] <= place_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_count <= 2'd0;
      local_write <= 2'd0;
      local_read <= 2'd0;
    end
    else begin
      local_count <= local_count + {1'b0, finish && to_local} - {1'b0, local_grant};
      if (finish && to_local) begin
        local_write <= (local_write == 2'(LOCAL_DEPTH - 1)) ? 2'd0 : local_write + 2'd1;
      end
      if (local_grant) begin
        local_read <= (local_read == 2'(LOCAL_DEPTH - 1)) ? 2'd0 : local_read + 2'd1;
      end
    end
  end

  // remote groups go out as pulses against credits, built in place as well
  logic remote_address_clk;

  clock_gate u_remote_address_gate (
    .clk         (clk),
    .enable      ((pop && !to_local && !building) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (remote_address_clk)
  );

  always_ff @(posedge remote_address_clk) begin
    remote_request[139:128] <= {head_bank, head_word, head_half};
  end

  for (genvar p = 0; p < 4; p++) begin : g_remote_place
    logic place_clk;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      ((pop && !to_local && place_load[p]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      remote_request[32 * p +: 32] <= place_data[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remote_valid <= 1'b0;
      credits <= 2'(REMOTE_CREDITS);
    end
    else begin
      remote_valid <= finish && !to_local;
      credits <= credits - {1'b0, finish && !to_local} + {1'b0, remote_credit};
    end
  end

  assign busy = first_valid || split_valid || second_valid || third_valid || head_valid || building || local_valid || remote_valid || (credits != 2'(REMOTE_CREDITS));

  // checks
  // Every request carries a full group except at tile edges: a group starts at
  // place 0 unless it holds the tile's first column, runs without a gap, and
  // ends at place 3 unless the tile row or the side ends.
  logic       group_open;
  logic [1:0] open_place;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_open <= 1'b0;
      open_place <= 2'd0;
    end
    else if (second_valid) begin
      group_open <= !second_end;
      open_place <= second_place;
    end
  end

  // Assertions judge nothing before the first reset, because the flops that they read
  // hold their start values until then. Those start values can also hold the registered
  // reset low for a few cycles before the pin ever falls, so only a reset of eight cycles
  // counts (the pin's shortest is 64). The flags drive no logic, so synthesis drops them.
  bit [2:0] reset_cycles = 3'd0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  group_start : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) second_valid && !group_open |-> (second_place == 2'd0) || second_start);
  group_runs : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) second_valid && group_open |-> second_place == open_place + 2'd1);
  no_overflow : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (count == 6'(DEPTH)) |-> !push || pop);
  copies_agree : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) request_select == {SLICES{local_read}});
  grant_only_valid : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) local_grant |-> local_valid);

endmodule
