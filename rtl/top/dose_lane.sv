// One dose-update lane: a pixel a cycle through five stages, new dose =
// clamp(dose + ((gain x (target - exposure) + 2048) >> 12), 0, 65535) for pixels
// with non-zero density, and the pass's largest change and clamp count. The
// lane's registers sit behind their own clock gate, open only during a dose pass.
module dose_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  // pass control
  input  logic        active,
  input  logic        start,
  input  logic [15:0] gain,
  input  logic [15:0] target,

  // pixel in
  input  logic        pixel_valid,
  input  logic [15:0] density,
  input  logic [15:0] dose,
  input  logic [15:0] exposure,

  // pixel out, five cycles later
  output logic [31:0] result,

  // pass figures
  output logic [15:0] largest_change,
  output logic [15:0] clamped_count
);

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // pass constants, taken a cycle after the start
  logic        starting;
  logic [15:0] lane_gain;
  logic [15:0] lane_target;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      starting <= 1'b0;
    end
    else begin
      starting <= start;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (starting) begin
      lane_gain <= gain;
      lane_target <= target;
    end
  end

  // stage 1: error against the target
  logic               valid_1;
  logic signed [16:0] error_1;
  logic [15:0]        dose_1;
  logic [15:0]        density_1;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end
    else begin
      valid_1 <= pixel_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    error_1 <= $signed({1'b0, lane_target}) - $signed({1'b0, exposure});
    dose_1 <= dose;
    density_1 <= density;
  end

  // stage 2: the product in two halves of the gain
  logic               valid_2;
  logic signed [25:0] product_low_2;
  logic signed [25:0] product_high_2;
  logic [15:0]        dose_2;
  logic [15:0]        density_2;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
    end
    else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_low_2 <= error_1 * $signed({1'b0, lane_gain[7:0]});
    product_high_2 <= error_1 * $signed({1'b0, lane_gain[15:8]});
    dose_2 <= dose_1;
    density_2 <= density_1;
  end

  // stage 3: dose + rounded step in one sum, (p + 4096 dose + 2048) >> 12
  logic               valid_3;
  logic signed [35:0] scaled_3;
  logic signed [22:0] raw_3;
  logic [15:0]        dose_3;
  logic [15:0]        density_3;

  assign scaled_3 = (36'(product_high_2) <<< 8) + 36'(product_low_2) + $signed({8'd0, dose_2, 12'd0}) + 36'sd2048;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
    end
    else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge gated_clk) begin
    raw_3 <= 23'(scaled_3 >>> 12);
    dose_3 <= dose_2;
    density_3 <= density_2;
  end

  // stage 4: clamp; zero density keeps its dose
  logic        counted;
  logic        below;
  logic        above;
  logic        active_4;
  logic        clamped_4;
  logic [15:0] new_4;
  logic [15:0] dose_4;
  logic [15:0] density_4;

  assign counted = valid_3 && (density_3 != 16'd0);
  assign below = raw_3 < 0;
  assign above = raw_3 > 23'sd65535;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      active_4 <= 1'b0;
      clamped_4 <= 1'b0;
    end
    else begin
      active_4 <= counted;
      clamped_4 <= counted && (below || above);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!counted) begin
      new_4 <= dose_3;
    end
    else if (below) begin
      new_4 <= 16'd0;
    end
    else if (above) begin
      new_4 <= 16'hFFFF;
    end
    else begin
      new_4 <= raw_3[15:0];
    end
    dose_4 <= dose_3;
    density_4 <= density_3;
  end

  // stage 5: result and change
  logic [15:0] change_5;
  logic        clamped_5;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      change_5 <= 16'd0;
      clamped_5 <= 1'b0;
    end
    else begin
      change_5 <= !active_4 ? 16'd0 : (new_4 >= dose_4) ? new_4 - dose_4 : dose_4 - new_4;
      clamped_5 <= clamped_4;
    end
  end

  always_ff @(posedge gated_clk) begin
    result <= {density_4, new_4};
  end

  // pass figures
  always_ff @(posedge gated_clk) begin
    if (!reset_n || starting) begin
      largest_change <= 16'd0;
      clamped_count <= 16'd0;
    end
    else begin
      if (change_5 > largest_change) begin
        largest_change <= change_5;
      end
      clamped_count <= clamped_count + {15'd0, clamped_5};
    end
  end

endmodule
