// Dose lane bench: sets of pixels with edge values through the four lanes,
// against model.dose_pass, with invalid pixels mixed in that must pass unchanged
module dose_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = !clk;

  localparam int SETS = 8;
  localparam int PIXELS = 256;

  logic [63:0] lines [SETS * (PIXELS + 1)];
  string       folder;

  logic             active;
  logic             start;
  logic [15:0]      gain;
  logic [15:0]      target;
  logic [3:0]       pixel_valid;
  logic [3:0][15:0] density;
  logic [3:0][15:0] dose;
  logic [3:0][15:0] exposure;
  logic [3:0][31:0] result;
  logic [15:0]      largest_change;
  logic [15:0]      clamped_count;

  dose_update u_dose (
    .clk            (clk),
    .scan_en        (1'b0),
    .reset_n        (reset_n),
    .lane_reset_n   ({4{reset_n}}),
    .active         (active),
    .start          (start),
    .gain           (gain),
    .target         (target),
    .pixel_valid    (pixel_valid),
    .density        (density),
    .dose           (dose),
    .exposure       (exposure),
    .result         (result),
    .largest_change (largest_change),
    .clamped_count  (clamped_count)
  );

  // expected results, five cycles behind the inputs
  logic [3:0][31:0] expected [$];
  logic             checking [$];
  int               errors;

  always @(posedge clk) begin
    if (checking.size() > 5) begin
      logic [3:0][31:0] want;
      logic             check;
      want = expected.pop_front();
      check = checking.pop_front();
      if (check && result !== want) begin
        if (errors < 8) begin
          $display("BENCH lane results %h, expected %h", result, want);
        end
        errors = errors + 1;
      end
    end
  end

  task automatic cycle_in(input logic [3:0] valid, input logic [3:0][63:0] pixel, input logic check);
    logic [3:0][31:0] want;
    for (int l = 0; l < 4; l++) begin
      density[l] = pixel[l][63:48];
      dose[l] = pixel[l][47:32];
      exposure[l] = pixel[l][31:16];
      want[l] = {pixel[l][63:48], valid[l] ? pixel[l][15:0] : pixel[l][47:32]};
    end
    pixel_valid = valid;
    expected.push_back(want);
    checking.push_back(check);
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    int failures;
    logic [3:0][63:0] pixel;
    failures = 0;
    errors = 0;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/units_core/vectors/dose";
    end
    $readmemh({folder, "/dose.hex"}, lines);
    active = 1'b0;
    start = 1'b0;
    pixel_valid = 4'd0;
    repeat (4) @(posedge clk);
    #0.1;
    reset_n = 1'b1;
    for (int set = 0; set < SETS; set++) begin
      int base;
      base = set * (PIXELS + 1);
      gain = lines[base][63:48];
      target = lines[base][47:32];
      active = 1'b1;
      start = 1'b1;
      cycle_in(4'b0000, pixel, 1'b0);
      start = 1'b0;
      // the pass control reaches the lanes through two copy stages
      repeat (3) begin
        cycle_in(4'b0000, pixel, 1'b0);
      end
      for (int k = 0; k < PIXELS / 4; k++) begin
        // every seventh cycle the lanes also see a beat outside the map
        if (k % 7 == 3) begin
          for (int l = 0; l < 4; l++) begin
            pixel[l] = {$urandom, $urandom};
          end
          cycle_in(4'b0000, pixel, 1'b1);
        end
        for (int l = 0; l < 4; l++) begin
          pixel[l] = lines[base + 1 + 4 * k + l];
        end
        cycle_in(4'b1111, pixel, 1'b1);
      end
      repeat (12) begin
        cycle_in(4'b0000, pixel, 1'b0);
      end
      if (largest_change !== lines[base][31:16] || clamped_count !== lines[base][15:0]) begin
        $display("BENCH FAIL set %0d: largest %0d clamped %0d, expected %0d %0d", set, largest_change, clamped_count,
                 lines[base][31:16], lines[base][15:0]);
        failures = failures + 1;
      end
      // the figures hold while the lanes' clock is off
      active = 1'b0;
      repeat (2) begin
        cycle_in(4'b0000, pixel, 1'b0);
      end
      repeat (5) begin
        cycle_in(4'b1111, pixel, 1'b0);
      end
      if (largest_change !== lines[base][31:16] || clamped_count !== lines[base][15:0]) begin
        $display("BENCH FAIL set %0d: figures changed with the lanes gated off", set);
        failures = failures + 1;
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d lane results differ", errors);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
