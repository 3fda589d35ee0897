// One collector's beat order, for harnesses that instantiate the exposure unit. The engine's
// output unit counts its pairs 0 to 31 along each row and rows one after the other, from a
// reset or a drain start, and a drain starts only once the previous tile has sent its last
// beat, so the valid beats of an engine carry the pairs 0, 1, ..., 31, 0, ... from every
// reset on. The sequencer begins a tile at the collector only after that engine's last beat,
// and the engine sends nothing before its tile began. A beat reaches the collector six cycles
// after the out_hold that let it go (port stage, read request, three read stages, output
// register, port stage). These four statements are assumed here.
//
// From them the module proves where every beat in flight stands: its pair follows from the
// number of valid beats behind it, so its side and group end are those of its column, and a
// group never changes side. Every group is then built whole in one place, the local queue's
// tail entry or the remote register, which the harnesses use through group_local.
module collector_order #(
  parameter logic LOCAL_SIDE = 1'b0,
  parameter logic [6:0] BASE_FIRST = 7'd0,
  parameter logic [6:0] BASE_SECOND = 7'd22
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              checking,

  // collector ports
  input  logic              beat_valid,
  input  logic [4:0]        beat_pair,
  input  logic              tile_begin,
  input  logic              out_hold,

  // collector state
  input  logic [6:0]        base_column,
  input  logic              first_valid,
  input  logic [6:0]        first_column,
  input  logic              first_last,
  input  logic              first_start,
  input  logic              split_valid,
  input  logic              split_side,
  input  logic              split_end,
  input  logic              second_valid,
  input  logic              second_side,
  input  logic              second_end,
  input  logic              third_valid,
  input  logic              third_side,
  input  logic              third_end,
  input  logic [19:0][47:0] entries,
  input  logic [4:0]        write_pointer,
  input  logic [4:0]        read_pointer,
  input  logic [5:0]        stored,
  input  logic [47:0]       head,
  input  logic              head_valid,
  input  logic              building,
  input  logic              pop,
  input  logic              to_local,

  // the destination of the group being built (1: the local queue)
  output logic              group_local
);

  // column, side and group end of a pair
  function automatic logic [6:0] column_of(logic [6:0] base, logic [4:0] pair);
    return base + {2'b00, pair};
  endfunction

  function automatic logic side_of(logic [6:0] column);
    return column >= 7'd49;
  endfunction

  function automatic logic [5:0] offset_of(logic [6:0] column);
    return side_of(column) ? 6'(column - 7'd49) : column[5:0];
  endfunction

  function automatic logic end_of(logic [6:0] column, logic [4:0] pair);
    logic [5:0] offset;
    offset = offset_of(column);
    return offset[1:0] == 2'd3 || pair == 5'd31 || offset == 6'd48;
  endfunction

  // ghost state: pairs taken since the reset, the base of the previous row, a tile begun,
  // the hold of the last six cycles
  logic [4:0] taken;
  logic [6:0] previous_base;
  logic       based;
  logic [5:0] hold_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 5'd0;
      previous_base <= BASE_FIRST;
      based <= 1'b0;
      hold_seen <= '1;
    end
    else begin
      if (beat_valid) begin
        taken <= taken + 5'd1;
      end
      if (beat_valid && taken == 5'd31) begin
        previous_base <= base_column;
      end
      if (tile_begin) begin
        based <= 1'b1;
      end
      hold_seen <= {hold_seen[4:0], out_hold};
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !building) begin
      group_local <= to_local;
    end
  end

  // the environment
  always @(posedge clk) begin
    if (reset_n) begin
      assume (!beat_valid || beat_pair == taken);
      assume (!tile_begin || (taken == 5'd0 && !beat_valid));
      assume (!beat_valid || based);
      assume (!beat_valid || !hold_seen[5]);
    end
  end

  // a pair's base: the current one for this row, the previous one for beats still in flight
  // from the row before
  function automatic logic [6:0] base_for(logic [4:0] pair);
    return (pair <= taken) ? base_column : previous_base;
  endfunction

  // pairs of the beats in flight, from the newest back
  logic [4:0] pair_first;
  logic [4:0] pair_split;
  logic [4:0] pair_second;
  logic [4:0] pair_third;
  logic [4:0] pair_tail;
  logic [4:0] pair_head;
  logic [4:0] pair_next;
  logic [5:0] in_flight;
  logic [3:0] holds_open;
  logic [5:0] count;

  assign pair_first = taken - 5'd1;
  assign pair_split = pair_first - 5'(first_valid);
  assign pair_second = pair_split - 5'(split_valid);
  assign pair_third = pair_second - 5'(second_valid);
  assign pair_tail = pair_third - 5'(third_valid);
  assign pair_head = pair_tail - 5'(stored);
  assign in_flight = 6'(first_valid) + 6'(split_valid) + 6'(second_valid) + 6'(third_valid) + stored + 6'(head_valid);
  assign pair_next = taken - 5'(in_flight);
  assign count = stored + 6'(head_valid);

  always_comb begin
    holds_open = 4'd0;
    for (int k = 0; k < 6; k++) begin
      holds_open = holds_open + 4'(!hold_seen[k]);
    end
  end

  logic [6:0] column_first;
  logic [6:0] column_split;
  logic [6:0] column_second;
  logic [6:0] column_third;
  logic [6:0] column_head;
  logic [6:0] column_next;
  logic [6:0] column_last;

  assign column_first = column_of(base_for(pair_first), pair_first);
  assign column_split = column_of(base_for(pair_split), pair_split);
  assign column_second = column_of(base_for(pair_second), pair_second);
  assign column_third = column_of(base_for(pair_third), pair_third);
  assign column_head = column_of(base_for(pair_head), pair_head);
  assign column_next = column_of(base_for(pair_next), pair_next);
  assign column_last = column_of(base_for(pair_next - 5'd1), pair_next - 5'd1);

  always @(posedge clk) begin
    if (checking) begin
      // queue structure and its bound under the hold
      assert (write_pointer < 5'd20 && read_pointer < 5'd20 && stored <= 6'd20);
      assert (6'(write_pointer) == ((6'(read_pointer) + stored >= 6'd20) ? 6'(read_pointer) + stored - 6'd20 : 6'(read_pointer) + stored));
      assert (head_valid || stored == 6'd0);
      assert (count + 6'(first_valid) + 6'(split_valid) + 6'(second_valid) + 6'(third_valid) + 6'(holds_open) <= 6'd13);
      assert (based || (in_flight == 6'd0 && !building && taken == 5'd0));
      assert (!based || base_column == BASE_FIRST || base_column == BASE_SECOND);
      assert (previous_base == BASE_FIRST || previous_base == BASE_SECOND);

      // every beat in flight carries its pair's column, side and end
      if (first_valid) begin
        assert (first_column == column_first);
        assert (first_last == (pair_first == 5'd31) && first_start == (pair_first == 5'd0));
      end
      if (split_valid) begin
        assert (split_side == side_of(column_split) && split_end == end_of(column_split, pair_split));
      end
      if (second_valid) begin
        assert (second_side == side_of(column_second) && second_end == end_of(column_second, pair_second));
      end
      if (third_valid) begin
        assert (third_side == side_of(column_third) && third_end == end_of(column_third, pair_third));
      end
      if (head_valid) begin
        assert (head[44] == side_of(column_head) && head[47] == end_of(column_head, pair_head));
      end

      // a group is open exactly when the last beat taken from the queue did not end it, and
      // its place is the side of the next beat
      assert (building == !end_of(column_last, pair_next - 5'd1));
      assert (!building || group_local == (side_of(column_next) == LOCAL_SIDE));
    end
  end

  for (genvar e = 0; e < 20; e++) begin : g_entry
    logic [4:0] position;
    logic [4:0] pair;
    logic [6:0] column;

    assign position = (5'(e) >= read_pointer) ? 5'(e) - read_pointer : 5'(e) + 5'd20 - read_pointer;
    assign pair = pair_tail - 5'(stored) + 5'd1 + position;
    assign column = column_of(base_for(pair), pair);

    always @(posedge clk) begin
      if (checking && 6'(position) < stored) begin
        assert (entries[e][44] == side_of(column) && entries[e][47] == end_of(column, pair));
      end
    end
  end

endmodule
