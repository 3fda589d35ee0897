// exposure: a remote group always finds room in the other side's queue. Each collector holds
// two credits, spends one when it sends a group and gets it back through the crossing after
// the group has left the side's two-entry queue, so a group arrives only while that queue
// holds at most one. The harness proves the loop's token count for all four crossings, with
// every engine's beats in order (collector_order). side_pair assumes this property. With
// CREDITS = 3 the count is claimed to be three, which must be refuted.
//
// What the harness takes from the rest of fec: the first cycle is in reset, all resets are the
// core's one reset, scan_en is low, the macros' read data is free, and the beats of every
// engine follow collector_order's four statements.
module remote_room #(
  parameter int CREDITS = 2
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
    .idle              (),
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

  always @(posedge clk) begin
    if (init_step) begin
      assume (!reset_n);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_loop
    `define COLLECTOR dut.g_collector[c].u_collector
    `define SIDE dut.g_side[1 - c % 2].u_side
    logic group_local;

    collector_order #(
      .LOCAL_SIDE  (1'(c % 2)),
      .BASE_FIRST  ((c % 2 == 1) ? 7'd44 : 7'd0),
      .BASE_SECOND ((c % 2 == 1) ? 7'd66 : 7'd22)
    ) u_order (
      .clk           (clk),
      .reset_n       (reset_n),
      .checking      (checking),
      .beat_valid    (out_valid[c]),
      .beat_pair     (out_pair[c]),
      .tile_begin    (tile_begin[c]),
      .out_hold      (out_hold[c]),
      .base_column   (`COLLECTOR.base_column),
      .first_valid   (`COLLECTOR.first_valid),
      .first_column  (`COLLECTOR.first_column),
      .first_last    (`COLLECTOR.first_last),
      .first_start   (`COLLECTOR.first_start),
      .split_valid   (`COLLECTOR.split_valid),
      .split_side    (`COLLECTOR.split_side),
      .split_end     (`COLLECTOR.split_end),
      .second_valid  (`COLLECTOR.second_valid),
      .second_side   (`COLLECTOR.second_side),
      .second_end    (`COLLECTOR.second_end),
      .third_valid   (`COLLECTOR.third_valid),
      .third_side    (`COLLECTOR.third_side),
      .third_end     (`COLLECTOR.third_end),
      .entries       (`COLLECTOR.entries),
      .write_pointer (`COLLECTOR.write_pointer),
      .read_pointer  (`COLLECTOR.read_pointer),
      .stored        (`COLLECTOR.stored),
      .head          (`COLLECTOR.head),
      .head_valid    (`COLLECTOR.head_valid),
      .building      (`COLLECTOR.building),
      .pop           (`COLLECTOR.pop),
      .to_local      (`COLLECTOR.to_local),
      .group_local   (group_local)
    );

    always @(posedge clk) begin
      if (checking) begin
        // two tokens: credits, the sent pulse, the crossing, the queue, the returning credit
        assert (4'(`COLLECTOR.credits) + 4'(`COLLECTOR.remote_valid) + 4'(dut.g_cross[c].first_valid)
                + 4'(dut.g_cross[c].second_valid) + 4'(`SIDE.remote_count[c / 2])
                + 4'(`SIDE.remote_credit[c / 2]) + 4'(dut.g_cross[c].credit_first)
                + 4'(dut.g_cross[c].credit_second) == 4'(CREDITS));
        assert (!(`COLLECTOR.building && !group_local) || `COLLECTOR.credits != 2'd0);
        assert (!`SIDE.granted[2 + c / 2] || `SIDE.remote_count[c / 2] != 2'd0);

        // the property that side_pair assumes
        assert (!`SIDE.remote_valid[c / 2] || `SIDE.remote_count[c / 2] != 2'd2);
      end
    end
    `undef COLLECTOR
    `undef SIDE
  end

endmodule
