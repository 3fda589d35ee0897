// exposure_collector: the south-east collector with a pair that is free in cycles without a
// beat. Both copies take the same beats, grants and credits, and every output that the rest of
// the exposure unit reads agrees: out_hold, busy, both valid lines, and each request while it
// is valid. With NEIGHBOUR the local request is claimed equal in every cycle, which must be
// refuted. The grants come only for a request that is valid, and a credit only for a group
// sent and not yet credited, as the sides and the crossing give them.
module collector_pair #(
  parameter bit NEIGHBOUR = 1'b0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         tile_begin,
  input  logic         tile_row_index,
  input  logic         tile_column_index,
  input  logic         beat_valid,
  input  logic [31:0]  beat_data,
  input  logic [5:0]   beat_row,
  input  logic [4:0]   beat_pair,
  input  logic [4:0]   idle_pair,
  input  logic         hold_all,
  input  logic         local_grant,
  input  logic         remote_credit
);

  logic         init_step = 1'b1;
  logic         a_out_hold;
  logic         b_out_hold;
  logic         a_local_valid;
  logic         b_local_valid;
  logic [139:0] a_local_request;
  logic [139:0] b_local_request;
  logic         a_remote_valid;
  logic         b_remote_valid;
  logic [139:0] a_remote_request;
  logic [139:0] b_remote_request;
  logic         a_busy;
  logic         b_busy;

  exposure_collector #(
    .QUADRANT_ROW    (1),
    .QUADRANT_COLUMN (1)
  ) a (
    .clk               (clk),
    .scan_en           (1'b0),
    .reset_n           (reset_n),
    .tile_begin        (tile_begin),
    .tile_row_index    (tile_row_index),
    .tile_column_index (tile_column_index),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_row          (beat_row),
    .beat_pair         (beat_pair),
    .hold_all          (hold_all),
    .out_hold          (a_out_hold),
    .local_valid       (a_local_valid),
    .local_request     (a_local_request),
    .local_grant       (local_grant),
    .remote_valid      (a_remote_valid),
    .remote_request    (a_remote_request),
    .remote_credit     (remote_credit),
    .busy              (a_busy)
  );

  exposure_collector #(
    .QUADRANT_ROW    (1),
    .QUADRANT_COLUMN (1)
  ) b (
    .clk               (clk),
    .scan_en           (1'b0),
    .reset_n           (reset_n),
    .tile_begin        (tile_begin),
    .tile_row_index    (tile_row_index),
    .tile_column_index (tile_column_index),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_row          (beat_row),
    .beat_pair         ((beat_valid || init_step) ? beat_pair : idle_pair),
    .hold_all          (hold_all),
    .out_hold          (b_out_hold),
    .local_valid       (b_local_valid),
    .local_request     (b_local_request),
    .local_grant       (local_grant),
    .remote_valid      (b_remote_valid),
    .remote_request    (b_remote_request),
    .remote_credit     (remote_credit),
    .busy              (b_busy)
  );

  logic checking;

  always_ff @(posedge clk) begin
    init_step <= 1'b0;
  end

  assign checking = !init_step;

  logic group_local;

  collector_order #(
    .LOCAL_SIDE  (1'b1),
    .BASE_FIRST  (7'd44),
    .BASE_SECOND (7'd66)
  ) u_order (
    .clk           (clk),
    .reset_n       (reset_n),
    .checking      (checking),
    .beat_valid    (beat_valid),
    .beat_pair     (beat_pair),
    .tile_begin    (tile_begin),
    .out_hold      (a_out_hold),
    .base_column   (a.base_column),
    .first_valid   (a.first_valid),
    .first_column  (a.first_column),
    .first_last    (a.first_last),
    .first_start   (a.first_start),
    .split_valid   (a.split_valid),
    .split_side    (a.split_side),
    .split_end     (a.split_end),
    .second_valid  (a.second_valid),
    .second_side   (a.second_side),
    .second_end    (a.second_end),
    .third_valid   (a.third_valid),
    .third_side    (a.third_side),
    .third_end     (a.third_end),
    .entries       (a.entries),
    .write_pointer (a.write_pointer),
    .read_pointer  (a.read_pointer),
    .stored        (a.stored),
    .head          (a.head),
    .head_valid    (a.head_valid),
    .building      (a.building),
    .pop           (a.pop),
    .to_local      (a.to_local),
    .group_local   (group_local)
  );

  // groups sent to the other side and not yet credited
  logic [1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 2'd0;
    end
    else begin
      outstanding <= outstanding + 2'(a_remote_valid) - 2'(remote_credit);
    end
  end

  always @(posedge clk) begin
    if (init_step) begin
      assume (!reset_n);
    end
    assume (!local_grant || a_local_valid);
    assume (!remote_credit || (reset_n && outstanding != 2'd0));
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (a_out_hold == b_out_hold && a_busy == b_busy);
      assert (a_local_valid == b_local_valid && a_remote_valid == b_remote_valid);
      assert (!a_local_valid || a_local_request == b_local_request);
      assert (!a_remote_valid || a_remote_request == b_remote_request);
      if (NEIGHBOUR) begin
        assert (a_local_request == b_local_request);
      end

      assert (a.local_count <= 2'd3 && a.local_read < 2'd3 && a.local_write < 2'd3);
      assert (3'(a.local_write) == ((3'(a.local_read) + 3'(a.local_count) >= 3'd3)
              ? 3'(a.local_read) + 3'(a.local_count) - 3'd3 : 3'(a.local_read) + 3'(a.local_count)));
      for (int k = 0; k < 4; k++) begin
        assert (a.request_select[k] == a.local_read);
      end
      assert (!(a.building && group_local) || a.local_count != 2'd3);
      assert (!(a.building && !group_local) || a.credits != 2'd0);
      assert (3'(a.credits) + 3'(outstanding) + 3'(a.remote_valid) == 3'd2);
    end
  end

  `define AGREE(condition) \
    always @(posedge clk) begin \
      if (init_step) \
        assume (condition); \
      else \
        assert (condition); \
    end

  `define AGREE_VALID(valid, condition) \
    always @(posedge clk) begin \
      if (init_step) \
        assume (condition); \
      else if (valid) \
        assert (condition); \
    end

  `define SAME(name) (a.name == b.name)

  // the common start has the queue pointers in range: the formal model reads beyond an array
  // as a free value in each copy, where the netlists would read the same
  always @(posedge clk) begin
    if (init_step) begin
      assume (a.write_pointer < 5'd20 && a.read_pointer < 5'd20);
      for (int k = 0; k < 4; k++) begin
        assume (a.request_select[k] < 2'd3);
      end
    end
  end

  `AGREE(`SAME(base_slot) && `SAME(base_remainder) && `SAME(base_bottom) && `SAME(base_column))
  `AGREE(`SAME(first_valid) && `SAME(first_row) && `SAME(first_data))
  `AGREE(`SAME(split_valid) && `SAME(split_slot) && `SAME(split_remainder) && `SAME(split_bottom_row) && `SAME(split_data))
  `AGREE(`SAME(second_valid) && `SAME(second_slot) && `SAME(second_last_block) && `SAME(second_remainder) && `SAME(second_data))
  `AGREE(`SAME(third_valid) && `SAME(third_data))
  `AGREE(`SAME(write_pointer) && `SAME(read_pointer) && `SAME(stored) && `SAME(head_valid) && `SAME(building))
  `AGREE(`SAME(request_select) && `SAME(local_count) && `SAME(local_write) && `SAME(local_read))
  `AGREE(`SAME(remote_valid) && `SAME(credits))

  `AGREE_VALID(a.first_valid, `SAME(first_column) && `SAME(first_last) && `SAME(first_start))
  `AGREE_VALID(a.split_valid, `SAME(split_side) && `SAME(split_group) && `SAME(split_place) && `SAME(split_end))
  `AGREE_VALID(a.second_valid, `SAME(second_side) && `SAME(second_group) && `SAME(second_place) && `SAME(second_end))
  `AGREE_VALID(a.third_valid, `SAME(third_bank) && `SAME(third_word) && `SAME(third_half) && `SAME(third_side)
    && `SAME(third_place) && `SAME(third_end))
  `AGREE_VALID(a.head_valid, `SAME(head))

  for (genvar e = 0; e < 20; e++) begin : g_entry
    logic [4:0] position;

    assign position = (5'(e) >= a.read_pointer) ? 5'(e) - a.read_pointer : 5'(e) + 5'd20 - a.read_pointer;

    `AGREE_VALID(6'(position) < a.stored, `SAME(entries[e]))
  end

  for (genvar e = 0; e < 3; e++) begin : g_local
    logic [1:0] position;

    assign position = (2'(e) >= a.local_read) ? 2'(e) - a.local_read : 2'(e) + 2'd3 - a.local_read;

    `AGREE_VALID(position < a.local_count || (a.building && group_local && a.local_write == 2'(e)),
      `SAME(local_entries[e]))
  end

  `AGREE_VALID((a.building && !group_local) || a.remote_valid, `SAME(remote_request))

endmodule
