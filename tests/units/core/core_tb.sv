// Core unit bench: sequencer, map, exposure, dose lanes and readout with four
// engine stand-ins. Intake is played from the model's map words, and the bench
// checks the exposure banks after every tile pass, the dose beats and the status.
module core_tb;

  import fec_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // case
  string       folder;
  logic [31:0] config_words [16];
  logic [255:0] map_words [176 * 22];
  logic [255:0] exposure_words [4 * 2560];
  logic [63:0] expected_beats [7744];
  int          ready_mode;
  int          seed;
  int          realistic;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/units_core/vectors/full";
    end
    if (!$value$plusargs("ready=%d", ready_mode)) begin
      ready_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("realistic=%d", realistic)) begin
      realistic = 0;
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/map.hex"}, map_words);
    $readmemh({folder, "/exposure.hex"}, exposure_words);
    $readmemh({folder, "/beats.hex"}, expected_beats);
  end

  // configuration and start
  logic        frame_start;
  logic [1:0]  cfg_tiles_minus_one;
  logic [15:0] cfg_target;
  logic [15:0] cfg_gain;
  logic [15:0] cfg_threshold;
  logic [7:0]  cfg_iteration_limit;

  assign cfg_tiles_minus_one = config_words[0][1:0];
  assign cfg_target = config_words[1][15:0];
  assign cfg_gain = config_words[2][15:0];
  assign cfg_threshold = config_words[3][15:0];
  assign cfg_iteration_limit = config_words[4][7:0];

  // intake stand-in
  logic         flush_valid;
  logic [7:0]   flush_row;
  logic [4:0]   flush_word;
  logic [255:0] flush_data;
  logic         intake_done;

  // core wiring
  logic              core_idle;
  logic              status_busy;
  logic              status_converged;
  logic [7:0]        status_iterations;
  logic [15:0]       status_last_change;
  logic [15:0]       status_clamped;
  logic              intake_written;
  logic [3:0]        engine_idle;
  logic [3:0]        engine_tile_done;
  logic              exposure_idle;
  logic              dose_written;
  logic [15:0]       largest_change;
  logic [15:0]       clamped_count;
  logic              readout_done;
  logic              exposure_clear;
  logic [3:0]        tile_begin;
  logic              tile_row_index;
  logic              tile_column_index;
  logic              dose_active;
  logic              dose_start;
  logic              dose_step;
  logic [6:0]        dose_row;
  logic [3:0]        dose_word;
  logic              dose_last;
  logic              readout_start;
  logic [3:0]        tile_start;
  logic [3:0]        pixel_valid;
  logic [3:0][63:0]  pixel_data;
  logic [3:0]        pixel_hold;
  logic [3:0]        lane_valid;
  logic [3:0][15:0]  lane_density;
  logic [3:0][15:0]  lane_dose;
  logic [3:0][15:0]  lane_exposure;
  logic [3:0][31:0]  lane_result;
  logic              readout_request;
  logic [7:0]        readout_row;
  logic [4:0]        readout_word;
  logic              readout_valid;
  logic [127:0]      readout_doses;
  logic [3:0]        out_valid;
  logic [3:0][31:0]  out_data;
  logic [3:0][5:0]   out_row;
  logic [3:0][4:0]   out_pair;
  logic [3:0]        out_hold;
  logic              dose_valid;
  logic              dose_ready;
  logic [63:0]       dose_data;

  sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .frame_start         (frame_start),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .cfg_threshold       (cfg_threshold),
    .cfg_iteration_limit (cfg_iteration_limit),
    .clear_done          (1'b1),
    .intake_written      (intake_written),
    .engine_idle         (engine_idle),
    .engine_tile_done    (engine_tile_done),
    .exposure_idle       (exposure_idle),
    .dose_written        (dose_written),
    .largest_change      (largest_change),
    .clamped_count       (clamped_count),
    .readout_done        (readout_done),
    .exposure_clear      (exposure_clear),
    .tile_begin          (tile_begin),
    .tile_row_index      (tile_row_index),
    .tile_column_index   (tile_column_index),
    .dose_active         (dose_active),
    .dose_start          (dose_start),
    .dose_step           (dose_step),
    .dose_row            (dose_row),
    .dose_word           (dose_word),
    .dose_last           (dose_last),
    .readout_start       (readout_start),
    .core_idle           (core_idle),
    .status_busy         (status_busy),
    .status_converged    (status_converged),
    .status_iterations   (status_iterations),
    .status_last_change  (status_last_change),
    .status_clamped      (status_clamped)
  );

  map_ctrl u_map (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_n             (reset_n),
    .quadrant_reset_n    ({4{reset_n}}),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .flush_valid         (flush_valid),
    .flush_row           (flush_row),
    .flush_word          (flush_word),
    .flush_data          (flush_data),
    .intake_done         (intake_done),
    .intake_written      (intake_written),
    .tile_begin          (tile_begin),
    .tile_row_index      (tile_row_index),
    .tile_column_index   (tile_column_index),
    .pixel_hold          (pixel_hold),
    .tile_start          (tile_start),
    .pixel_valid         (pixel_valid),
    .pixel_data          (pixel_data),
    .dose_active         (dose_active),
    .dose_step           (dose_step),
    .dose_row            (dose_row),
    .dose_word           (dose_word),
    .dose_last           (dose_last),
    .lane_valid          (lane_valid),
    .lane_density        (lane_density),
    .lane_dose           (lane_dose),
    .lane_result         (lane_result),
    .dose_written        (dose_written),
    .readout_request     (readout_request),
    .readout_row         (readout_row),
    .readout_word        (readout_word),
    .readout_valid       (readout_valid),
    .readout_doses       (readout_doses)
  );

  exposure u_exposure (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_n           (reset_n),
    .side_reset_n      ({2{reset_n}}),
    .collector_reset_n ({4{reset_n}}),
    .clear_start       (exposure_clear),
    .tile_begin        (tile_begin),
    .tile_row_index    (tile_row_index),
    .tile_column_index (tile_column_index),
    .idle              (exposure_idle),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_row           (out_row),
    .out_pair          (out_pair),
    .out_hold          (out_hold),
    .dose_step         (dose_step),
    .dose_row          (dose_row),
    .dose_word         (dose_word),
    .lane_exposure     (lane_exposure)
  );

  dose_update u_dose (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .lane_reset_n   ({4{reset_n}}),
    .active         (dose_active),
    .start          (dose_start),
    .gain           (cfg_gain),
    .target         (cfg_target),
    .pixel_valid    (lane_valid),
    .density        (lane_density),
    .dose           (lane_dose),
    .exposure       (lane_exposure),
    .result         (lane_result),
    .largest_change (largest_change),
    .clamped_count  (clamped_count)
  );

  readout u_readout (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_n             (reset_n),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .start               (readout_start),
    .done                (readout_done),
    .request_valid       (readout_request),
    .request_row         (readout_row),
    .request_word        (readout_word),
    .answer_valid        (readout_valid),
    .answer_doses        (readout_doses),
    .dose_valid          (dose_valid),
    .dose_ready          (dose_ready),
    .dose_data           (dose_data)
  );

  // engines behind their port stages
  logic [3:0]        engine_tile_start;
  logic [3:0]        engine_pixel_valid;
  logic [3:0][63:0]  engine_pixel_data;
  logic [3:0]        engine_out_hold;
  logic [3:0]        engine_tile_done_raw;
  logic [3:0]        engine_idle_raw;
  logic [3:0]        engine_pixel_hold;
  logic [3:0]        engine_out_valid;
  logic [3:0][31:0]  engine_out_data;
  logic [3:0][5:0]   engine_out_row;
  logic [3:0][4:0]   engine_out_pair;

  for (genvar e = 0; e < 4; e++) begin : g_engine
    engine_port u_port (
      .clk             (clk),
      .reset_n         (reset_n),
      .tile_start_in   (tile_start[e]),
      .pixel_valid_in  (pixel_valid[e]),
      .pixel_data_in   (pixel_data[e]),
      .kernel_valid_in (1'b0),
      .kernel_index_in (11'd0),
      .kernel_value_in (16'd0),
      .out_hold_in     (out_hold[e]),
      .tile_done_out   (engine_tile_done[e]),
      .idle_out        (engine_idle[e]),
      .pixel_hold_out  (pixel_hold[e]),
      .out_valid_out   (out_valid[e]),
      .out_data_out    (out_data[e]),
      .out_row_out     (out_row[e]),
      .out_pair_out    (out_pair[e]),
      .tile_start      (engine_tile_start[e]),
      .pixel_valid     (engine_pixel_valid[e]),
      .pixel_data      (engine_pixel_data[e]),
      .kernel_valid    (),
      .kernel_index    (),
      .kernel_value    (),
      .out_hold        (engine_out_hold[e]),
      .tile_done       (engine_tile_done_raw[e]),
      .idle            (engine_idle_raw[e]),
      .pixel_hold      (engine_pixel_hold[e]),
      .out_valid       (engine_out_valid[e]),
      .out_data        (engine_out_data[e]),
      .out_row         (engine_out_row[e]),
      .out_pair        (engine_out_pair[e])
    );

    engine_standin #(
      .ENGINE (e)
    ) u_engine (
      .clk         (clk),
      .rst_n       (reset_n),
      .tile_start  (engine_tile_start[e]),
      .tile_done   (engine_tile_done_raw[e]),
      .idle        (engine_idle_raw[e]),
      .pixel_valid (engine_pixel_valid[e]),
      .pixel_data  (engine_pixel_data[e]),
      .pixel_hold  (engine_pixel_hold[e]),
      .out_valid   (engine_out_valid[e]),
      .out_data    (engine_out_data[e]),
      .out_row     (engine_out_row[e]),
      .out_pair    (engine_out_pair[e]),
      .out_hold    (engine_out_hold[e])
    );
  end

  // exposure banks against the model after every tile pass
  int iteration;
  int failures;
  int bank_errors [2][5];

  for (genvar s = 0; s < 2; s++) begin : g_check_side
    for (genvar b = 0; b < 5; b++) begin : g_check_bank
      always @(posedge clk) begin
        if (reset_n && dose_start) begin
          bank_errors[s][b] = 0;
          for (int w = 0; w < 256; w++) begin
            if (u_exposure.g_side[s].u_side.g_bank[b].u_bank.u_sram.u_macro.mem[w] !== exposure_words[iteration * 2560 + (s * 5 + b) * 256 + w]) begin
              if (bank_errors[s][b] < 4) begin
                $display("BENCH exposure iteration %0d side %0d bank %0d word %0d: %h, expected %h", iteration, s, b, w,
                         u_exposure.g_side[s].u_side.g_bank[b].u_bank.u_sram.u_macro.mem[w], exposure_words[iteration * 2560 + (s * 5 + b) * 256 + w]);
              end
              bank_errors[s][b] = bank_errors[s][b] + 1;
            end
          end
          if (bank_errors[s][b] != 0) begin
            $display("BENCH FAIL exposure iteration %0d side %0d bank %0d: %0d words differ", iteration, s, b, bank_errors[s][b]);
            failures = failures + 1;
          end
        end
      end
    end
  end

  // dose port
  int beats_seen;
  int beat_errors;

  always @(posedge clk) begin
    if (!reset_n) begin
      dose_ready <= 1'b0;
    end
    else begin
      case (ready_mode)
        0: dose_ready <= 1'b1;
        1: dose_ready <= ($urandom % 2) == 0;
        default: dose_ready <= ($urandom % 16) == 0;
      endcase
    end
    if (reset_n && dose_valid && dose_ready) begin
      if (beats_seen >= int'(config_words[10])) begin
        $display("BENCH FAIL extra dose beat %h", dose_data);
        failures = failures + 1;
      end
      else if (dose_data !== expected_beats[beats_seen]) begin
        if (beat_errors < 8) begin
          $display("BENCH dose beat %0d: %h, expected %h", beats_seen, dose_data, expected_beats[beats_seen]);
        end
        beat_errors = beat_errors + 1;
      end
      beats_seen = beats_seen + 1;
    end
  end

  // dose_valid holds with its data until taken
  logic        last_valid;
  logic        last_ready;
  logic [63:0] last_data;

  always @(posedge clk) begin
    last_valid <= dose_valid;
    last_ready <= dose_ready;
    last_data <= dose_data;
    if (reset_n && last_valid && !last_ready && (!dose_valid || dose_data !== last_data)) begin
      $display("BENCH FAIL dose beat withdrawn or changed before it was taken");
      failures = failures + 1;
    end
  end

  // iteration timing and engine stalls
  longint cycle;
  longint iteration_begin;
  longint hold_cycles;
  logic [3:0] sending;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (exposure_clear) begin
      iteration_begin <= cycle;
    end
    hold_cycles <= hold_cycles + longint'($countones(engine_out_hold & sending));
  end

  // engines held while they have output to send
  for (genvar e = 0; e < 4; e++) begin : g_sending
    assign sending[e] = g_engine[e].u_engine.state == g_engine[e].u_engine.SENDING;
  end

  always @(posedge clk) begin
    if (reset_n && u_sequencer.phase == u_sequencer.DECIDE) begin
      $display("FIGURE iteration_cycles %0d", cycle - iteration_begin);
      iteration <= iteration + 1;
    end
  end

  // run
  int words;
  int words_per_row;

  initial begin
    failures = 0;
    beats_seen = 0;
    beat_errors = 0;
    iteration = 0;
    cycle = 0;
    hold_cycles = 0;
    frame_start = 1'b0;
    flush_valid = 1'b0;
    intake_done = 1'b0;
    repeat (12) @(posedge clk);
    reset_n <= 1'b1;
    repeat (8) @(posedge clk);
    wait (core_idle);
    @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;

    // intake writes every map word once, with gaps
    words = int'(config_words[9]);
    words_per_row = (44 * (int'(cfg_tiles_minus_one) + 1) + 7) / 8;
    for (int i = 0; i < words; i++) begin
      while (($urandom % 4) == 0) begin
        flush_valid <= 1'b0;
        @(posedge clk);
      end
      flush_valid <= 1'b1;
      flush_row <= 8'(i / words_per_row);
      flush_word <= 5'(i % words_per_row);
      flush_data <= map_words[i];
      @(posedge clk);
    end
    flush_valid <= 1'b0;
    intake_done <= 1'b1;
    @(posedge clk);
    intake_done <= 1'b0;

    wait (!status_busy);
    repeat (4) @(posedge clk);

    if (beats_seen != int'(config_words[10])) begin
      $display("BENCH FAIL %0d dose beats, expected %0d", beats_seen, config_words[10]);
      failures = failures + 1;
    end
    if (beat_errors != 0) begin
      $display("BENCH FAIL %0d dose beats differ", beat_errors);
      failures = failures + 1;
    end
    if (status_iterations != config_words[5][7:0] || status_last_change != config_words[6][15:0]
        || status_converged != config_words[7][0] || status_clamped != config_words[8][15:0]) begin
      $display("BENCH FAIL status iterations %0d change %0d converged %0d clamped %0d, expected %0d %0d %0d %0d",
               status_iterations, status_last_change, status_converged, status_clamped,
               config_words[5], config_words[6], config_words[7], config_words[8]);
      failures = failures + 1;
    end
    if (!dose_valid && !core_idle) begin
      $display("BENCH FAIL core not idle after the frame");
      failures = failures + 1;
    end
    $display("FIGURE engine_hold_cycles %0d", hold_cycles);
    $display("FIGURE frame_cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  // bank stalls, so that the collectors fill and raise out_hold; never while a
  // clear is still on its way to the sides
  int stall;

  initial begin
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (stall != 0) begin
      forever begin
        repeat ($urandom % 200) @(posedge clk);
        wait (!u_exposure.hold_all && u_exposure.side_clear == '0 && u_sequencer.phase == u_sequencer.TILE_WAIT);
        force u_exposure.g_side[0].u_side.bank_free = 5'h00;
        force u_exposure.g_side[1].u_side.bank_free = 5'h00;
        repeat ($urandom % 40) @(posedge clk);
        release u_exposure.g_side[0].u_side.bank_free;
        release u_exposure.g_side[1].u_side.bank_free;
      end
    end
  end

  // watchdog
  initial begin
    repeat (realistic != 0 ? 400000 : 200000) @(posedge clk);
    $display("BENCH FAIL watchdog, phase %0d", u_sequencer.phase);
    $finish;
  end

endmodule
