// exposure: busy after a north-west beat. From the fifth to the thirteenth cycle after a
// valid beat reaches the north-west collector, idle reads 0, with no reset in between. The
// sequencer's drain with one tile a side first reads idle 12 cycles after that engine's last
// beat. With FIRST = 4 the claim starts a cycle earlier, which must be refuted (a beat into a
// quiet unit shows in idle only four cycles later).
//
// What the harness takes from the rest of fec: the first cycle is in reset, all resets are the
// core's one reset, scan_en is low, the macros' read data is free, and the north-west engine's
// beats follow collector_order's four statements; the other engines' beats are free.
module drain_busy #(
  parameter int FIRST = 5
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              clear_start,
  input  logic [3:0]        tile_begin,
  input  logic [3:0]        tile_row_index,
  input  logic [3:0]        tile_column_index,
  input  logic [3:0]        out_valid,
  input  logic [3:0][31:0]  out_data,
  input  logic [3:0][5:0]   out_row,
  input  logic [3:0][4:0]   out_pair,
  input  logic              dose_step,
  input  logic [6:0]        dose_row,
  input  logic [3:0]        dose_word
);

  logic [3:0] out_hold;
  logic       idle;

  exposure dut (
    .clk               (clk),
    .scan_en           (1'b0),
    .reset_n           (reset_n),
    .side_reset_n      ({2{reset_n}}),
    .collector_reset_n ({4{reset_n}}),
    .clear_start       (clear_start),
    .tile_begin        (tile_begin),
    .tile_row_index    (tile_row_index),
    .tile_column_index (tile_column_index),
    .idle              (idle),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_row           (out_row),
    .out_pair          (out_pair),
    .out_hold          (out_hold),
    .dose_step         (dose_step),
    .dose_row          (dose_row),
    .dose_word         (dose_word),
    .lane_exposure     ()
  );

  logic init_step = 1'b1;
  logic checking;

  always_ff @(posedge clk) begin
    init_step <= 1'b0;
  end

  assign checking = !init_step;

  `define NW dut.g_collector[0].u_collector
  `define WEST dut.g_side[0].u_side
  `define EAST dut.g_side[1].u_side
  logic group_local;

  collector_order #(
    .LOCAL_SIDE  (1'b0),
    .BASE_FIRST  (7'd0),
    .BASE_SECOND (7'd22)
  ) u_order (
    .clk           (clk),
    .reset_n       (reset_n),
    .checking      (checking),
    .beat_valid    (out_valid[0]),
    .beat_pair     (out_pair[0]),
    .tile_begin    (tile_begin[0]),
    .out_hold      (out_hold[0]),
    .base_column   (`NW.base_column),
    .first_valid   (`NW.first_valid),
    .first_column  (`NW.first_column),
    .first_last    (`NW.first_last),
    .first_start   (`NW.first_start),
    .split_valid   (`NW.split_valid),
    .split_side    (`NW.split_side),
    .split_end     (`NW.split_end),
    .second_valid  (`NW.second_valid),
    .second_side   (`NW.second_side),
    .second_end    (`NW.second_end),
    .third_valid   (`NW.third_valid),
    .third_side    (`NW.third_side),
    .third_end     (`NW.third_end),
    .entries       (`NW.entries),
    .write_pointer (`NW.write_pointer),
    .read_pointer  (`NW.read_pointer),
    .stored        (`NW.stored),
    .head          (`NW.head),
    .head_valid    (`NW.head_valid),
    .building      (`NW.building),
    .pop           (`NW.pop),
    .to_local      (`NW.to_local),
    .group_local   (group_local)
  );

  // cycles since the last north-west beat, 15 for none since the reset
  logic [3:0] since;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since <= 4'd15;
    end
    else if (out_valid[0]) begin
      since <= 4'd1;
    end
    else if (since != 4'd15) begin
      since <= since + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (init_step) begin
      assume (!reset_n);
    end
    else begin
      if (reset_n && 32'(since) >= FIRST && since <= 4'd13) begin
        assert (!idle);
      end

      // the last beat is in the entry stages for four cycles
      assert (since != 4'd0);
      assert (!(since == 4'd1) || `NW.first_valid);
      assert (!(since == 4'd2) || `NW.split_valid);
      assert (!(since == 4'd3) || `NW.second_valid);
      assert (!(since == 4'd4) || `NW.third_valid);

      // the north-west collector's queue and credits, and its grants
      assert (`NW.local_count <= 2'd3);
      assert (!(`NW.building && group_local) || `NW.local_count != 2'd3);
      assert (!(`NW.building && !group_local) || `NW.credits != 2'd0);
      assert (!`WEST.granted[0] || `NW.local_count != 2'd0);
      assert (4'(`NW.credits) + 4'(`NW.remote_valid) + 4'(dut.g_cross[0].first_valid)
              + 4'(dut.g_cross[0].second_valid) + 4'(`EAST.remote_count[0])
              + 4'(`EAST.remote_credit[0]) + 4'(dut.g_cross[0].credit_first)
              + 4'(dut.g_cross[0].credit_second) == 4'd2);
      assert (!`EAST.granted[2] || `EAST.remote_count[0] != 2'd0);
    end
  end

endmodule
