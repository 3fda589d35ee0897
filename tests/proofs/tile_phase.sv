// sequencer: from ITERATION to the end of DRAIN the next state depends only on the map size,
// the engines' idle and tile-done flags, the exposure's idle flag and the reset. Two copies
// start in the same state, in one of those phases, and get those inputs in common and every
// other input (frame start, intake written, dose written, largest change, clamped count,
// threshold, iteration limit, readout done, clear done) on their own; after one cycle every
// register but the intake clear's copy is the same in both. The start state is free, so the
// one step covers every state. With DECIDE the claim takes in the decision phase, where the
// largest change decides, and must be refuted.
module tile_phase #(
  parameter bit DECIDE = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       cfg_tiles_minus_one,
  input  logic [3:0]       engine_idle,
  input  logic [3:0]       engine_tile_done,
  input  logic             exposure_idle,
  input  logic [1:0]       frame_start,
  input  logic [1:0][15:0] cfg_threshold,
  input  logic [1:0][7:0]  cfg_iteration_limit,
  input  logic [1:0]       clear_done,
  input  logic [1:0]       intake_written,
  input  logic [1:0]       dose_written,
  input  logic [1:0][15:0] largest_change,
  input  logic [1:0][15:0] clamped_count,
  input  logic [1:0]       readout_done
);

  for (genvar c = 0; c < 2; c++) begin : g_copy
    sequencer u_sequencer (
      .clk                 (clk),
      .reset_n             (reset_n),
      .frame_start         (frame_start[c]),
      .cfg_tiles_minus_one (cfg_tiles_minus_one),
      .cfg_threshold       (cfg_threshold[c]),
      .cfg_iteration_limit (cfg_iteration_limit[c]),
      .clear_done          (clear_done[c]),
      .intake_written      (intake_written[c]),
      .engine_idle         (engine_idle),
      .engine_tile_done    (engine_tile_done),
      .exposure_idle       (exposure_idle),
      .dose_written        (dose_written[c]),
      .largest_change      (largest_change[c]),
      .clamped_count       (clamped_count[c]),
      .readout_done        (readout_done[c]),
      .exposure_clear      (),
      .tile_begin          (),
      .tile_row_index      (),
      .tile_column_index   (),
      .dose_active         (),
      .dose_start          (),
      .dose_step           (),
      .dose_row            (),
      .dose_word           (),
      .dose_last           (),
      .readout_start       (),
      .core_idle           (),
      .status_busy         (),
      .status_converged    (),
      .status_iterations   (),
      .status_last_change  (),
      .status_clamped      ()
    );
  end

  // every register of the sequencer, the intake clear's copy last
  logic [1:0][99:0] state;

  for (genvar c = 0; c < 2; c++) begin : g_state
    assign state[c] = {g_copy[c].u_sequencer.phase, g_copy[c].u_sequencer.tile,
                       g_copy[c].u_sequencer.running, g_copy[c].u_sequencer.finished,
                       g_copy[c].u_sequencer.wait_count, g_copy[c].u_sequencer.dose_phase,
                       g_copy[c].u_sequencer.dose_row, g_copy[c].u_sequencer.dose_word,
                       g_copy[c].u_sequencer.scan_row, g_copy[c].u_sequencer.scan_word,
                       g_copy[c].u_sequencer.exposure_clear, g_copy[c].u_sequencer.tile_begin,
                       g_copy[c].u_sequencer.tile_row_index, g_copy[c].u_sequencer.tile_column_index,
                       g_copy[c].u_sequencer.dose_active, g_copy[c].u_sequencer.dose_start,
                       g_copy[c].u_sequencer.dose_step, g_copy[c].u_sequencer.dose_last,
                       g_copy[c].u_sequencer.readout_start, g_copy[c].u_sequencer.status_busy,
                       g_copy[c].u_sequencer.status_converged, g_copy[c].u_sequencer.status_iterations,
                       g_copy[c].u_sequencer.status_last_change, g_copy[c].u_sequencer.status_clamped,
                       g_copy[c].u_sequencer.dose_last_sent, g_copy[c].u_sequencer.core_idle,
                       g_copy[c].u_sequencer.intake_clear};
  end

  // ITERATION, TILE_LAUNCH, TILE_WAIT and DRAIN, and DECIDE if asked
  logic [3:0] phase;
  logic       in_pass;

  assign phase = g_copy[0].u_sequencer.phase;
  assign in_pass = (phase >= 4'd2 && phase <= 4'd5) || (DECIDE && phase == 4'd8);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @(posedge clk) begin
    if (!started) begin
      assume (state[0] == state[1]);
      assume (in_pass);
    end
    else begin
      assert (state[0][99:1] == state[1][99:1]);
    end
  end

endmodule
