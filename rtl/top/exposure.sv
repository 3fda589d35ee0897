// Exposure map: ten banks in a west and an east side, fed by one collector for
// each engine. A collector sends groups that fall on its own side straight to
// that side's arbiter, and groups of the other side through two register
// stages each way in the north or south band, against two credits. Each side
// takes the clear and the dose scan from its own two-stage copy of the
// sequencer's signals, so the sides never share a control net.
module exposure (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_n,
  input  logic [1:0]        side_reset_n,
  input  logic [3:0]        collector_reset_n,

  // iteration control
  input  logic              clear_start,
  input  logic [3:0]        tile_begin,
  input  logic [3:0]        tile_row_index,
  input  logic [3:0]        tile_column_index,
  output logic              idle,

  // engine outputs, north-west, north-east, south-west, south-east
  input  logic [3:0]        out_valid,
  input  logic [3:0][31:0]  out_data,
  input  logic [3:0][5:0]   out_row,
  input  logic [3:0][4:0]   out_pair,
  output logic [3:0]        out_hold,

  // dose pass
  input  logic              dose_step,
  input  logic [6:0]        dose_row,
  input  logic [3:0]        dose_word,
  output logic [3:0][15:0]  lane_exposure
);

  logic [3:0]         local_valid;
  logic [3:0][139:0]  local_request;
  logic [3:0]         local_grant;
  logic [3:0]         remote_valid;
  logic [3:0][139:0]  remote_request;
  logic [3:0]         remote_credit;
  logic [3:0]         collector_busy;
  logic [1:0]         clearing;
  logic [1:0]         hold_all;

  // both sides clear in the same cycles, so each side's collectors hold on
  // their own side's flag
  assign hold_all = clearing;

  // control copies, two stages for each side
  logic [1:0][1:0]      side_clear;
  logic [1:0][1:0]      side_step;
  logic [1:0][1:0][6:0] side_row;
  logic [1:0][1:0][3:0] side_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_clear <= '0;
      side_step <= '0;
    end
    else begin
      for (int side = 0; side < 2; side++) begin
        side_clear[side] <= {side_clear[side][0], clear_start};
        side_step[side] <= {side_step[side][0], dose_step};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      side_row[side] <= {side_row[side][0], dose_row};
      side_word[side] <= {side_word[side][0], dose_word};
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_collector
    exposure_collector #(
      .QUADRANT_ROW    (e / 2),
      .QUADRANT_COLUMN (e % 2)
    ) u_collector (
      .clk               (clk),
      .scan_en           (scan_en),
      .reset_n           (collector_reset_n[e]),
      .tile_begin        (tile_begin[e]),
      .tile_row_index    (tile_row_index[e]),
      .tile_column_index (tile_column_index[e]),
      .beat_valid        (out_valid[e]),
      .beat_data         (out_data[e]),
      .beat_row          (out_row[e]),
      .beat_pair         (out_pair[e]),
      .hold_all          (hold_all[e % 2]),
      .out_hold          (out_hold[e]),
      .local_valid       (local_valid[e]),
      .local_request     (local_request[e]),
      .local_grant       (local_grant[e]),
      .remote_valid      (remote_valid[e]),
      .remote_request    (remote_request[e]),
      .remote_credit     (remote_credit[e]),
      .busy              (collector_busy[e])
    );
  end

  // Crossing stages, requests one way and credits the other. The first request
  // stage, the last credit stage and the quiet flag stand at the source's end
  // of the band, the others at the destination's end, so each takes its reset
  // from the unit beside it.
  logic [3:0]        side_credit;
  logic [3:0]        cross_arrived;
  logic [3:0][139:0] cross_request;
  logic [3:0]        cross_quiet;

  for (genvar e = 0; e < 4; e++) begin : g_cross
    logic         first_valid;
    logic [139:0] first_request;
    logic         second_valid;
    logic [139:0] second_request;
    logic         credit_first;
    logic         credit_second;

    always_ff @(posedge clk) begin
      if (!collector_reset_n[e]) begin
        first_valid <= 1'b0;
        credit_second <= 1'b0;
        cross_quiet[e] <= 1'b0;
      end
      else begin
        first_valid <= remote_valid[e];
        credit_second <= credit_first;
        cross_quiet[e] <= !first_valid && !second_valid && !credit_first && !credit_second;
      end
    end

    always_ff @(posedge clk) begin
      if (!side_reset_n[1 - e % 2]) begin
        second_valid <= 1'b0;
        credit_first <= 1'b0;
      end
      else begin
        second_valid <= first_valid;
        credit_first <= side_credit[e];
      end
    end

    always_ff @(posedge clk) begin
      first_request <= remote_request[e];
      second_request <= first_request;
    end

    assign remote_credit[e] = credit_second;
    assign cross_arrived[e] = second_valid;
    assign cross_request[e] = second_request;
  end

  // sides: engine e is local to side e mod 2 and remote to the other
  logic [1:0][1:0]        side_local_valid;
  logic [1:0][1:0][139:0] side_local_request;
  logic [1:0][1:0]        side_local_grant;
  logic [1:0][1:0]        side_remote_valid;
  logic [1:0][1:0][139:0] side_remote_request;
  logic [1:0][1:0]        side_remote_credit;
  logic [1:0][1:0][15:0]  side_lane_exposure;
  logic [1:0]             side_busy;

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar half = 0; half < 2; half++) begin : g_source
      assign side_local_valid[side][half] = local_valid[2 * half + side];
      assign side_local_request[side][half] = local_request[2 * half + side];
      assign side_remote_valid[side][half] = cross_arrived[2 * half + 1 - side];
      assign side_remote_request[side][half] = cross_request[2 * half + 1 - side];
      assign local_grant[2 * half + side] = side_local_grant[side][half];
      assign side_credit[2 * half + 1 - side] = side_remote_credit[side][half];
      assign lane_exposure[2 * half + side] = side_lane_exposure[side][half];
    end

    exposure_side #(
      .SIDE (side)
    ) u_side (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset_n        (side_reset_n[side]),
      .clear_start    (side_clear[side][1]),
      .clearing       (clearing[side]),
      .local_valid    (side_local_valid[side]),
      .local_request  (side_local_request[side]),
      .local_grant    (side_local_grant[side]),
      .remote_valid   (side_remote_valid[side]),
      .remote_request (side_remote_request[side]),
      .remote_credit  (side_remote_credit[side]),
      .dose_step      (side_step[side][1]),
      .dose_row       (side_row[side][1]),
      .dose_word      (side_word[side][1]),
      .lane_exposure  (side_lane_exposure[side]),
      .busy           (side_busy[side])
    );
  end

  // Nothing of the tile pass left anywhere: each side's figure is registered
  // beside it and crosses two stages to the meeting point, four cycles behind.
  // The crossings' own flags are registered beside them first. That cycle of
  // delay leaves no gap, because a collector stays busy from sending a request
  // until its credit is back.
  logic [1:0]      side_quiet;
  logic [1:0][1:0] quiet_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_quiet <= '0;
      quiet_stage <= '0;
      idle <= 1'b0;
    end
    else begin
      for (int side = 0; side < 2; side++) begin
        side_quiet[side] <= !collector_busy[side] && !collector_busy[side + 2] && !side_busy[side] && cross_quiet[side] && cross_quiet[side + 2] && (side_clear[side] == '0);
        quiet_stage[side] <= {quiet_stage[side][0], side_quiet[side]};
      end
      idle <= quiet_stage[0][1] && quiet_stage[1][1] && !clear_start;
    end
  end

endmodule
