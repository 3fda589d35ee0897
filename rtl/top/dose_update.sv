// Four dose lanes, one a quadrant (north-west, north-east, south-west,
// south-east), and the reduction of their largest change and clamp count. Each
// side takes the pass control from its own two-stage copy, in step with the
// map's and the exposure's copies. The west pair and the east pair are reduced
// on their own side and meet after two more registers, the stages that cross
// between the sides, and the merged figures take one more register on their
// way to the sequencer.
module dose_update (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic [3:0]       lane_reset_n,

  input  logic             active,
  input  logic             start,
  input  logic [15:0]      gain,
  input  logic [15:0]      target,

  input  logic [3:0]       pixel_valid,
  input  logic [3:0][15:0] density,
  input  logic [3:0][15:0] dose,
  input  logic [3:0][15:0] exposure,
  output logic [3:0][31:0] result,

  output logic [15:0]      largest_change,
  output logic [15:0]      clamped_count
);

  logic [3:0][15:0] lane_largest;
  logic [3:0][15:0] lane_clamped;

  // control copies
  logic [1:0][1:0] side_active;
  logic [1:0][1:0] side_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_active <= '0;
      side_start <= '0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        side_active[s] <= {side_active[s][0], active};
        side_start[s] <= {side_start[s][0], start};
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    dose_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset_n        (lane_reset_n[l]),
      .active         (side_active[l % 2][1]),
      .start          (side_start[l % 2][1]),
      .gain           (gain),
      .target         (target),
      .pixel_valid    (pixel_valid[l]),
      .density        (density[l]),
      .dose           (dose[l]),
      .exposure       (exposure[l]),
      .result         (result[l]),
      .largest_change (lane_largest[l]),
      .clamped_count  (lane_clamped[l])
    );
  end

  // each side's pair, west from lanes 0 and 2, east from 1 and 3
  logic [1:0][15:0] side_largest;
  logic [1:0][15:0] side_clamped;
  logic [1:0][15:0] cross_largest;
  logic [1:0][15:0] cross_clamped;
  logic [1:0][15:0] meet_largest;
  logic [1:0][15:0] meet_clamped;
  logic [15:0]      merged_largest;
  logic [15:0]      merged_clamped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_largest <= '0;
      side_clamped <= '0;
      cross_largest <= '0;
      cross_clamped <= '0;
      meet_largest <= '0;
      meet_clamped <= '0;
      merged_largest <= 16'd0;
      merged_clamped <= 16'd0;
      largest_change <= 16'd0;
      clamped_count <= 16'd0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        side_largest[s] <= (lane_largest[s] > lane_largest[s + 2]) ? lane_largest[s] : lane_largest[s + 2];
        side_clamped[s] <= lane_clamped[s] + lane_clamped[s + 2];
      end
      cross_largest <= side_largest;
      cross_clamped <= side_clamped;
      meet_largest <= cross_largest;
      meet_clamped <= cross_clamped;
      merged_largest <= (meet_largest[0] > meet_largest[1]) ? meet_largest[0] : meet_largest[1];
      merged_clamped <= meet_clamped[0] + meet_clamped[1];
      largest_change <= merged_largest;
      clamped_count <= merged_clamped;
    end
  end

endmodule
