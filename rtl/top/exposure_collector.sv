// Collects one engine's output beats into exposure groups of eight pixels and
// hands each group on as one read-add-write request, to its own side's banks or,
// through the crossing stages, to the other side's. Beats first pass a FIFO deep
// enough for everything the engine may still send once out_hold is raised, so the
// group builder may stall while the banks are busy without losing a beat.
module exposure_collector
  import fec_pkg::*;
#(
  parameter int QUADRANT_ROW = 0,
  parameter int QUADRANT_COLUMN = 0
) (
  input  logic         clk,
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
  output logic [143:0] local_request,
  input  logic         local_grant,

  // requests to the other side
  output logic         remote_valid,
  output logic [143:0] remote_request,
  input  logic         remote_credit,

  output logic         busy
);

  localparam int DEPTH = 20;
  // beats that can still arrive once the count reaches the hold level: the
  // engine's own slack, the hold register on both sides, and four stages back
  localparam int ARRIVALS = HOLD_SLACK + 6;
  localparam int HOLD_LEVEL = DEPTH - ARRIVALS - 2;
  localparam int REMOTE_CREDITS = 2;
  localparam logic LOCAL_SIDE = QUADRANT_COLUMN[0];

  // tile origin
  logic [7:0] base_row;
  logic [6:0] base_column;

  always_ff @(posedge clk) begin
    if (tile_begin) begin
      base_row <= (QUADRANT_ROW != 0) ? (tile_row_index ? 8'd132 : 8'd88) : (tile_row_index ? 8'd44 : 8'd0);
      base_column <= (QUADRANT_COLUMN != 0) ? (tile_column_index ? 7'd66 : 7'd44) : (tile_column_index ? 7'd22 : 7'd0);
    end
  end

  // entry stage 1: exposure row and column pair
  logic        first_valid;
  logic [7:0]  first_row;
  logic [6:0]  first_column;
  logic        first_last;
  logic        first_edge;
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
    first_row <= base_row + {2'b00, beat_row};
    first_column <= base_column + {2'b00, beat_pair};
    first_last <= beat_pair == 5'd31;
    first_edge <= (beat_pair == 5'd31) || (beat_pair == 5'd0);
    first_data <= beat_data;
  end

  // entry stage 2: side, group and place in the group
  logic       first_side;
  logic [5:0] first_offset;
  logic [5:0] first_quotient;
  logic [2:0] first_remainder;

  assign first_side = first_column >= 7'd49;
  assign first_offset = first_side ? 6'(first_column - 7'd49) : first_column[5:0];

  row_split u_split (
    .row       (first_row),
    .quotient  (first_quotient),
    .remainder (first_remainder)
  );

  logic        second_valid;
  logic [5:0]  second_quotient;
  logic [2:0]  second_remainder;
  logic        second_side;
  logic [3:0]  second_group;
  logic [1:0]  second_place;
  logic        second_end;
  logic        second_edge;
  logic [31:0] second_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end
    else begin
      second_valid <= first_valid;
    end
  end

  // the 49th pair of a side is the two-pixel group 12
  always_ff @(posedge clk) begin
    second_quotient <= first_quotient;
    second_remainder <= first_remainder;
    second_side <= first_side;
    second_group <= first_offset[5:2];
    second_place <= first_offset[1:0];
    second_end <= (first_offset[1:0] == 2'd3) || first_last || (first_offset == 6'd48);
    second_edge <= first_edge || (first_offset == 6'd48);
    second_data <= first_data;
  end

  // entry stage 3: bank, word and half into the FIFO
  logic [2:0] second_bank;
  logic [7:0] second_word;
  logic       second_half;

  exposure_address u_address (
    .quotient  (second_quotient),
    .remainder (second_remainder),
    .group     (second_group),
    .bank      (second_bank),
    .word      (second_word),
    .half      (second_half)
  );

  // FIFO entry: edge, end, place, side, half, word, bank, data
  logic [48:0]       entries [DEPTH];
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;
  logic [5:0]        count;
  logic              push;
  logic              pop;
  logic [48:0]       head;
  logic              head_valid;

  assign push = second_valid;
  assign head = entries[read_pointer];
  assign head_valid = count != 6'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {second_edge, second_end, second_place, second_side, second_half, second_word, second_bank, second_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
      count <= count + {5'd0, push} - {5'd0, pop};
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
  logic        head_edge;

  assign head_data = head[31:0];
  assign head_bank = head[34:32];
  assign head_word = head[42:35];
  assign head_half = head[43];
  assign head_side = head[44];
  assign head_place = head[46:45];
  assign head_end = head[47];
  assign head_edge = head[48];

  // group builder
  logic [127:0] group_data;
  logic [3:0]   group_mask;
  logic         group_edge;
  logic [127:0] merged_data;
  logic [3:0]   merged_mask;
  logic         merged_edge;
  logic [143:0] merged_request;

  always_comb begin
    merged_data = group_data;
    merged_data[32 * head_place +: 32] = head_data;
  end

  assign merged_mask = group_mask | (4'b0001 << head_place);
  assign merged_edge = group_edge || head_edge;
  assign merged_request = {head_bank, head_word, head_half, merged_mask, merged_data};

  // destinations
  logic [1:0]   local_count;
  logic [143:0] local_second;
  logic [1:0]   credits;
  logic         local_space;
  logic         to_local;
  logic         finish;

  assign local_space = (local_count != 2'd2) || local_grant;
  assign to_local = head_side == LOCAL_SIDE;
  assign pop = head_valid && (!head_end || (to_local ? local_space : credits != 2'd0));
  assign finish = pop && head_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_mask <= 4'd0;
      group_edge <= 1'b0;
    end
    else if (pop) begin
      group_mask <= head_end ? 4'd0 : merged_mask;
      group_edge <= head_end ? 1'b0 : merged_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      group_data <= merged_data;
    end
  end

  // local queue of two, head first
  logic local_push;

  assign local_push = finish && to_local;
  assign local_valid = local_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_count <= 2'd0;
    end
    else begin
      local_count <= local_count + {1'b0, local_push} - {1'b0, local_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (local_grant) begin
      local_request <= (local_count == 2'd2) ? local_second : merged_request;
    end
    else if (local_push && local_count == 2'd0) begin
      local_request <= merged_request;
    end
    if (local_push && ((local_count == 2'd2) || (local_count == 2'd1 && !local_grant))) begin
      local_second <= merged_request;
    end
  end

  // remote requests go out as pulses against credits
  logic remote_push;

  assign remote_push = finish && !to_local;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remote_valid <= 1'b0;
      credits <= 2'(REMOTE_CREDITS);
    end
    else begin
      remote_valid <= remote_push;
      credits <= credits - {1'b0, remote_push} + {1'b0, remote_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (remote_push) begin
      remote_request <= merged_request;
    end
  end

  assign busy = first_valid || second_valid || head_valid || (group_mask != 4'd0) || local_valid || remote_valid || (credits != 2'(REMOTE_CREDITS));

  // checks
  full_group : assert property (@(posedge clk) disable iff (!reset_n) finish |-> (merged_mask == 4'b1111) || merged_edge);
  no_overflow : assert property (@(posedge clk) disable iff (!reset_n) (count == 6'(DEPTH)) |-> !push);
  grant_only_valid : assert property (@(posedge clk) disable iff (!reset_n) local_grant |-> local_valid);

endmodule
