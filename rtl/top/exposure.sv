// Exposure map: ten banks in a west and an east side, fed by one collector for
// each engine. A collector sends groups that fall on its own side straight to
// that side's arbiter, and groups of the other side through a register stage
// each way in the north or south band, against two credits.
module exposure (
  input  logic              clk,
  input  logic              reset_n,

  // iteration control
  input  logic              clear_start,
  input  logic [3:0]        tile_begin,
  input  logic              tile_row_index,
  input  logic              tile_column_index,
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
  logic               hold_all;

  assign hold_all = clearing != 2'd0;

  for (genvar e = 0; e < 4; e++) begin : g_collector
    exposure_collector #(
      .QUADRANT_ROW    (e / 2),
      .QUADRANT_COLUMN (e % 2)
    ) u_collector (
      .clk               (clk),
      .reset_n           (reset_n),
      .tile_begin        (tile_begin[e]),
      .tile_row_index    (tile_row_index),
      .tile_column_index (tile_column_index),
      .beat_valid        (out_valid[e]),
      .beat_data         (out_data[e]),
      .beat_row          (out_row[e]),
      .beat_pair         (out_pair[e]),
      .hold_all          (hold_all),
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

  // crossing stage, requests one way and credits the other
  logic [3:0]         cross_valid;
  logic [3:0][139:0]  cross_request;
  logic [3:0]         credit_back;
  logic [3:0]         side_credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cross_valid <= '0;
      credit_back <= '0;
    end
    else begin
      cross_valid <= remote_valid;
      credit_back <= side_credit;
    end
  end

  always_ff @(posedge clk) begin
    cross_request <= remote_request;
  end

  assign remote_credit = credit_back;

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
      assign side_remote_valid[side][half] = cross_valid[2 * half + 1 - side];
      assign side_remote_request[side][half] = cross_request[2 * half + 1 - side];
      assign local_grant[2 * half + side] = side_local_grant[side][half];
      assign side_credit[2 * half + 1 - side] = side_remote_credit[side][half];
      assign lane_exposure[2 * half + side] = side_lane_exposure[side][half];
    end

    exposure_side #(
      .SIDE (side)
    ) u_side (
      .clk            (clk),
      .reset_n        (reset_n),
      .clear_start    (clear_start),
      .clearing       (clearing[side]),
      .local_valid    (side_local_valid[side]),
      .local_request  (side_local_request[side]),
      .local_grant    (side_local_grant[side]),
      .remote_valid   (side_remote_valid[side]),
      .remote_request (side_remote_request[side]),
      .remote_credit  (side_remote_credit[side]),
      .dose_step      (dose_step),
      .dose_row       (dose_row),
      .dose_word      (dose_word),
      .lane_exposure  (side_lane_exposure[side]),
      .busy           (side_busy[side])
    );
  end

  // nothing of the tile pass left anywhere
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end
    else begin
      idle <= (collector_busy == 4'd0) && (side_busy == 2'd0) && (cross_valid == '0) && (credit_back == '0) && !clear_start;
    end
  end

endmodule
