// FEC top level: reset synchronizers, ring stop and crossings, intake, the core units and the
// four tile engines behind their port stages
module fec
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // shots
  input  logic                   shot_valid,
  output logic                   shot_ready,
  input  logic [63:0]            shot_data,

  // dose factors
  output logic                   dose_valid,
  input  logic                   dose_ready,
  output logic [63:0]            dose_data,

  // register ring
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets: the asynchronous outputs only gate the handshake outputs, one
  // synchronizer pair at each port edge
  logic core_async_n;
  logic core_reset_n;
  logic core_east_async_n;
  logic ring_async_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .async_reset_n (core_async_n),
    .sync_reset_n  (core_reset_n)
  );

  // The east copy only forces dose_valid low. Its synchronous output is left
  // unused, so the rest of the core keeps one reset.
  reset_sync u_core_reset_east (
    .clk           (clk),
    .reset_n       (rst_n),
    .async_reset_n (core_east_async_n),
    .sync_reset_n  ()
  );

  // Reset copies for the core units. One flop cannot reach every register of
  // the core within a cycle, so each unit, and each quadrant, side, collector and
  // lane of the wide units, takes its own copy. A copy is two plain flops behind
  // the synchronizer's asynchronous pair, exactly like core_reset_n, so every
  // register still enters and leaves reset on the same edge.
  localparam int SEQUENCER_RESET = 0;
  localparam int MAP_RESET = 1;
  localparam int QUADRANT_RESET = 2;
  localparam int EXPOSURE_RESET = 6;
  localparam int SIDE_RESET = 7;
  localparam int COLLECTOR_RESET = 9;
  localparam int DOSE_RESET = 13;
  localparam int LANE_RESET = 14;
  localparam int READOUT_RESET = 18;
  localparam int ENGINE_RESET = 19;
  localparam int CROSSING_RESET = 23;
  localparam int RESET_COPIES = 24;

  logic                    core_reset_stage_n;
  logic [RESET_COPIES-1:0] core_reset_copy_n;

  always_ff @(posedge clk) begin
    core_reset_stage_n <= core_async_n;
    core_reset_copy_n <= {RESET_COPIES{core_reset_stage_n}};
  end

  reset_sync u_ring_reset (
    .clk           (ring_clk),
    .reset_n       (ring_rst_n),
    .async_reset_n (ring_async_n),
    .sync_reset_n  (ring_reset_n)
  );

  // register ring
  logic                 ring_valid;
  logic                 ring_start_request;
  logic                 ring_start_tag;
  logic [1:0]           ring_config_tiles_minus_one;
  logic [5:0]           ring_config_density_shift;
  logic [15:0]          ring_config_initial_dose;
  logic [15:0]          ring_config_target;
  logic [15:0]          ring_config_gain;
  logic [15:0]          ring_config_threshold;
  logic [7:0]           ring_config_iteration_limit;
  logic                 ring_start_pending;
  logic                 ring_kernel_request;
  logic [9:0]           ring_kernel_address;
  logic [31:0]          ring_kernel_data;
  logic                 ring_kernel_pending;
  logic                 ring_core_in_reset;
  logic                 ring_status_known;
  logic                 ring_status_tag;
  logic                 ring_status_busy;
  logic                 ring_status_converged;
  logic [7:0]           ring_status_iterations;
  logic [15:0]          ring_status_last_change;
  logic [15:0]          ring_status_dropped;
  logic [15:0]          ring_status_clamped;
  logic                 ring_status_reserved;

  ring_stop u_ring_stop (
    .ring_clk                    (ring_clk),
    .ring_reset_n                (ring_reset_n),
    .ring_in_valid               (ring_in_valid),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (ring_valid),
    .ring_out_data               (ring_out_data),
    .ring_start_request          (ring_start_request),
    .ring_start_tag              (ring_start_tag),
    .ring_config_tiles_minus_one (ring_config_tiles_minus_one),
    .ring_config_density_shift   (ring_config_density_shift),
    .ring_config_initial_dose    (ring_config_initial_dose),
    .ring_config_target          (ring_config_target),
    .ring_config_gain            (ring_config_gain),
    .ring_config_threshold       (ring_config_threshold),
    .ring_config_iteration_limit (ring_config_iteration_limit),
    .ring_start_pending          (ring_start_pending),
    .ring_kernel_request         (ring_kernel_request),
    .ring_kernel_address         (ring_kernel_address),
    .ring_kernel_data            (ring_kernel_data),
    .ring_kernel_pending         (ring_kernel_pending),
    .ring_core_in_reset          (ring_core_in_reset),
    .ring_status_known           (ring_status_known),
    .ring_status_tag             (ring_status_tag),
    .ring_status_busy            (ring_status_busy),
    .ring_status_converged       (ring_status_converged),
    .ring_status_iterations      (ring_status_iterations),
    .ring_status_last_change     (ring_status_last_change),
    .ring_status_dropped         (ring_status_dropped),
    .ring_status_clamped         (ring_status_clamped),
    .ring_status_reserved        (ring_status_reserved)
  );

  assign ring_out_valid = ring_valid && ring_async_n;

  // crossings
  logic        frame_start;
  logic [1:0]  cfg_tiles_minus_one;
  logic [5:0]  cfg_density_shift;
  logic [15:0] cfg_initial_dose;
  logic [15:0] cfg_target;
  logic [15:0] cfg_gain;
  logic [15:0] cfg_threshold;
  logic [7:0]  cfg_iteration_limit;
  logic        kernel_valid;
  logic [10:0] kernel_index;
  logic [15:0] kernel_value;
  logic        core_idle;
  logic        status_busy;
  logic        status_converged;
  logic [7:0]  status_iterations;
  logic [15:0] status_last_change;
  logic [15:0] status_dropped;
  logic [15:0] status_clamped;

  ring_cdc u_ring_cdc (
    .ring_clk                    (ring_clk),
    .ring_reset_n                (ring_reset_n),
    .clk                         (clk),
    .core_reset_n                (core_reset_copy_n[CROSSING_RESET]),
    .ring_start_request          (ring_start_request),
    .ring_start_tag              (ring_start_tag),
    .ring_config_tiles_minus_one (ring_config_tiles_minus_one),
    .ring_config_density_shift   (ring_config_density_shift),
    .ring_config_initial_dose    (ring_config_initial_dose),
    .ring_config_target          (ring_config_target),
    .ring_config_gain            (ring_config_gain),
    .ring_config_threshold       (ring_config_threshold),
    .ring_config_iteration_limit (ring_config_iteration_limit),
    .ring_start_pending          (ring_start_pending),
    .ring_kernel_request         (ring_kernel_request),
    .ring_kernel_address         (ring_kernel_address),
    .ring_kernel_data            (ring_kernel_data),
    .ring_kernel_pending         (ring_kernel_pending),
    .ring_core_in_reset          (ring_core_in_reset),
    .ring_status_known           (ring_status_known),
    .ring_status_tag             (ring_status_tag),
    .ring_status_busy            (ring_status_busy),
    .ring_status_converged       (ring_status_converged),
    .ring_status_iterations      (ring_status_iterations),
    .ring_status_last_change     (ring_status_last_change),
    .ring_status_dropped         (ring_status_dropped),
    .ring_status_clamped         (ring_status_clamped),
    .ring_status_reserved        (ring_status_reserved),
    .frame_start                 (frame_start),
    .cfg_tiles_minus_one         (cfg_tiles_minus_one),
    .cfg_density_shift           (cfg_density_shift),
    .cfg_initial_dose            (cfg_initial_dose),
    .cfg_target                  (cfg_target),
    .cfg_gain                    (cfg_gain),
    .cfg_threshold               (cfg_threshold),
    .cfg_iteration_limit         (cfg_iteration_limit),
    .kernel_valid                (kernel_valid),
    .kernel_index                (kernel_index),
    .kernel_value                (kernel_value),
    .core_idle                   (core_idle),
    .status_busy                 (status_busy),
    .status_converged            (status_converged),
    .status_iterations           (status_iterations),
    .status_last_change          (status_last_change),
    .status_dropped              (status_dropped),
    .status_clamped              (status_clamped),
    .status_reserved             (1'b0)
  );

  // shot intake
  logic         shot_open;
  logic         clear_done;
  logic         intake_done;
  logic         flush_valid;
  logic [7:0]   flush_row;
  logic [4:0]   flush_word;
  logic [255:0] flush_data;

  intake u_intake (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .shot_valid          (shot_valid),
    .shot_ready          (shot_open),
    .shot_data           (shot_data),
    .frame_start         (frame_start),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .cfg_density_shift   (cfg_density_shift),
    .cfg_initial_dose    (cfg_initial_dose),
    .clear_done          (clear_done),
    .intake_done         (intake_done),
    .dropped_count       (status_dropped),
    .flush_valid         (flush_valid),
    .flush_row           (flush_row),
    .flush_word          (flush_word),
    .flush_data          (flush_data)
  );

  assign shot_ready = shot_open && core_async_n;

  // frame phases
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
  logic [3:0]        engine_idle_stage;
  logic [3:0]        engine_tile_done_stage;
  logic              readout_done_stage;
  logic [3:0]        map_tile_begin;
  logic [3:0]        map_tile_row_index;
  logic [3:0]        map_tile_column_index;
  logic [3:0]        exposure_tile_begin;
  logic [3:0]        exposure_tile_row_index;
  logic [3:0]        exposure_tile_column_index;
  logic              dose_step;
  logic [6:0]        dose_row;
  logic [3:0]        dose_word;
  logic              dose_last;
  logic              readout_start;

  // Configuration copies for the units away from the ring crossing. The values
  // change only when a frame starts and nobody reads them in its first cycles,
  // so copies a cycle late are safe.
  logic [1:0]  sequencer_tiles_minus_one;
  logic [1:0]  map_tiles_minus_one;
  logic [1:0]  readout_tiles_minus_one;
  logic [15:0] dose_gain;
  logic [15:0] dose_target;

  always_ff @(posedge clk) begin
    sequencer_tiles_minus_one <= cfg_tiles_minus_one;
    map_tiles_minus_one <= cfg_tiles_minus_one;
    readout_tiles_minus_one <= cfg_tiles_minus_one;
    dose_gain <= cfg_gain;
    dose_target <= cfg_target;
  end

  // Registered hand-offs between the sequencer beside the west field and the
  // units it starts and waits for: each unit takes the tile start from its own
  // copy, and the engines' and the readout's flags come back through a stage.
  // The tile indices take a copy for each quadrant and each collector.
  always_ff @(posedge clk) begin
    if (!core_reset_copy_n[SEQUENCER_RESET]) begin
      engine_idle_stage <= 4'd0;
      engine_tile_done_stage <= 4'd0;
      readout_done_stage <= 1'b0;
      map_tile_begin <= 4'd0;
      exposure_tile_begin <= 4'd0;
    end
    else begin
      engine_idle_stage <= engine_idle;
      engine_tile_done_stage <= engine_tile_done;
      readout_done_stage <= readout_done;
      map_tile_begin <= tile_begin;
      exposure_tile_begin <= tile_begin;
    end
  end

  always_ff @(posedge clk) begin
    map_tile_row_index <= {4{tile_row_index}};
    map_tile_column_index <= {4{tile_column_index}};
    exposure_tile_row_index <= {4{tile_row_index}};
    exposure_tile_column_index <= {4{tile_column_index}};
  end

  sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (core_reset_copy_n[SEQUENCER_RESET]),
    .frame_start         (frame_start),
    .cfg_tiles_minus_one (sequencer_tiles_minus_one),
    .cfg_threshold       (cfg_threshold),
    .cfg_iteration_limit (cfg_iteration_limit),
    .clear_done          (clear_done),
    .intake_written      (intake_written),
    .engine_idle         (engine_idle_stage),
    .engine_tile_done    (engine_tile_done_stage),
    .exposure_idle       (exposure_idle),
    .dose_written        (dose_written),
    .largest_change      (largest_change),
    .clamped_count       (clamped_count),
    .readout_done        (readout_done_stage),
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

  // map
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

  map_ctrl u_map (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_n             (core_reset_copy_n[MAP_RESET]),
    .quadrant_reset_n    (core_reset_copy_n[QUADRANT_RESET +: 4]),
    .cfg_tiles_minus_one (map_tiles_minus_one),
    .flush_valid         (flush_valid),
    .flush_row           (flush_row),
    .flush_word          (flush_word),
    .flush_data          (flush_data),
    .intake_done         (intake_done),
    .intake_written      (intake_written),
    .tile_begin          (map_tile_begin),
    .tile_row_index      (map_tile_row_index),
    .tile_column_index   (map_tile_column_index),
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

  // exposure
  logic [3:0]        out_valid;
  logic [3:0][31:0]  out_data;
  logic [3:0][5:0]   out_row;
  logic [3:0][4:0]   out_pair;
  logic [3:0]        out_hold;

  exposure u_exposure (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_n           (core_reset_copy_n[EXPOSURE_RESET]),
    .side_reset_n      (core_reset_copy_n[SIDE_RESET +: 2]),
    .collector_reset_n (core_reset_copy_n[COLLECTOR_RESET +: 4]),
    .clear_start       (exposure_clear),
    .tile_begin        (exposure_tile_begin),
    .tile_row_index    (exposure_tile_row_index),
    .tile_column_index (exposure_tile_column_index),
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

  // dose update
  dose_update u_dose (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (core_reset_copy_n[DOSE_RESET]),
    .lane_reset_n   (core_reset_copy_n[LANE_RESET +: 4]),
    .active         (dose_active),
    .start          (dose_start),
    .gain           (dose_gain),
    .target         (dose_target),
    .pixel_valid    (lane_valid),
    .density        (lane_density),
    .dose           (lane_dose),
    .exposure       (lane_exposure),
    .result         (lane_result),
    .largest_change (largest_change),
    .clamped_count  (clamped_count)
  );

  // readout and the dose port
  logic dose_offered;

  readout u_readout (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_n             (core_reset_copy_n[READOUT_RESET]),
    .cfg_tiles_minus_one (readout_tiles_minus_one),
    .start               (readout_start),
    .done                (readout_done),
    .request_valid       (readout_request),
    .request_row         (readout_row),
    .request_word        (readout_word),
    .answer_valid        (readout_valid),
    .answer_doses        (readout_doses),
    .dose_valid          (dose_offered),
    .dose_ready          (dose_ready),
    .dose_data           (dose_data)
  );

  assign dose_valid = dose_offered && core_east_async_n;

  // tile engines behind their port stages: north-west, north-east, south-west, south-east
  logic [3:0]        engine_tile_start;
  logic [3:0]        engine_pixel_valid;
  logic [3:0][63:0]  engine_pixel_data;
  logic [3:0]        engine_kernel_valid;
  logic [3:0][10:0]  engine_kernel_index;
  logic [3:0][15:0]  engine_kernel_value;
  logic [3:0]        engine_out_hold;
  logic [3:0]        engine_tile_done_out;
  logic [3:0]        engine_idle_out;
  logic [3:0]        engine_pixel_hold;
  logic [3:0]        engine_out_valid;
  logic [3:0][31:0]  engine_out_data;
  logic [3:0][5:0]   engine_out_row;
  logic [3:0][4:0]   engine_out_pair;

  for (genvar e = 0; e < 4; e++) begin : g_port
    // kernel writes cross from the north band in a stage of their own
    logic        port_kernel_valid;
    logic [10:0] port_kernel_index;
    logic [15:0] port_kernel_value;

    always_ff @(posedge clk) begin
      if (!core_reset_copy_n[ENGINE_RESET + e]) begin
        port_kernel_valid <= 1'b0;
      end
      else begin
        port_kernel_valid <= kernel_valid;
      end
    end

    always_ff @(posedge clk) begin
      port_kernel_index <= kernel_index;
      port_kernel_value <= kernel_value;
    end

    engine_port u_port (
      .clk             (clk),
      .reset_n         (core_reset_copy_n[ENGINE_RESET + e]),
      .tile_start_in   (tile_start[e]),
      .pixel_valid_in  (pixel_valid[e]),
      .pixel_data_in   (pixel_data[e]),
      .kernel_valid_in (port_kernel_valid),
      .kernel_index_in (port_kernel_index),
      .kernel_value_in (port_kernel_value),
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
      .kernel_valid    (engine_kernel_valid[e]),
      .kernel_index    (engine_kernel_index[e]),
      .kernel_value    (engine_kernel_value[e]),
      .out_hold        (engine_out_hold[e]),
      .tile_done       (engine_tile_done_out[e]),
      .idle            (engine_idle_out[e]),
      .pixel_hold      (engine_pixel_hold[e]),
      .out_valid       (engine_out_valid[e]),
      .out_data        (engine_out_data[e]),
      .out_row         (engine_out_row[e]),
      .out_pair        (engine_out_pair[e])
    );
  end

  // the flow connects the engines' scan chains
  tile_engine u_engine_nw (
    .clk          (clk),
    .rst_n        (core_reset_copy_n[ENGINE_RESET + 0]),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (),
    .tile_start   (engine_tile_start[0]),
    .tile_done    (engine_tile_done_out[0]),
    .idle         (engine_idle_out[0]),
    .pixel_valid  (engine_pixel_valid[0]),
    .pixel_data   (engine_pixel_data[0]),
    .pixel_hold   (engine_pixel_hold[0]),
    .kernel_valid (engine_kernel_valid[0]),
    .kernel_index (engine_kernel_index[0]),
    .kernel_value (engine_kernel_value[0]),
    .out_valid    (engine_out_valid[0]),
    .out_data     (engine_out_data[0]),
    .out_row      (engine_out_row[0]),
    .out_pair     (engine_out_pair[0]),
    .out_hold     (engine_out_hold[0])
  );

  tile_engine u_engine_ne (
    .clk          (clk),
    .rst_n        (core_reset_copy_n[ENGINE_RESET + 1]),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (),
    .tile_start   (engine_tile_start[1]),
    .tile_done    (engine_tile_done_out[1]),
    .idle         (engine_idle_out[1]),
    .pixel_valid  (engine_pixel_valid[1]),
    .pixel_data   (engine_pixel_data[1]),
    .pixel_hold   (engine_pixel_hold[1]),
    .kernel_valid (engine_kernel_valid[1]),
    .kernel_index (engine_kernel_index[1]),
    .kernel_value (engine_kernel_value[1]),
    .out_valid    (engine_out_valid[1]),
    .out_data     (engine_out_data[1]),
    .out_row      (engine_out_row[1]),
    .out_pair     (engine_out_pair[1]),
    .out_hold     (engine_out_hold[1])
  );

  tile_engine u_engine_sw (
    .clk          (clk),
    .rst_n        (core_reset_copy_n[ENGINE_RESET + 2]),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (),
    .tile_start   (engine_tile_start[2]),
    .tile_done    (engine_tile_done_out[2]),
    .idle         (engine_idle_out[2]),
    .pixel_valid  (engine_pixel_valid[2]),
    .pixel_data   (engine_pixel_data[2]),
    .pixel_hold   (engine_pixel_hold[2]),
    .kernel_valid (engine_kernel_valid[2]),
    .kernel_index (engine_kernel_index[2]),
    .kernel_value (engine_kernel_value[2]),
    .out_valid    (engine_out_valid[2]),
    .out_data     (engine_out_data[2]),
    .out_row      (engine_out_row[2]),
    .out_pair     (engine_out_pair[2]),
    .out_hold     (engine_out_hold[2])
  );

  tile_engine u_engine_se (
    .clk          (clk),
    .rst_n        (core_reset_copy_n[ENGINE_RESET + 3]),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (),
    .tile_start   (engine_tile_start[3]),
    .tile_done    (engine_tile_done_out[3]),
    .idle         (engine_idle_out[3]),
    .pixel_valid  (engine_pixel_valid[3]),
    .pixel_data   (engine_pixel_data[3]),
    .pixel_hold   (engine_pixel_hold[3]),
    .kernel_valid (engine_kernel_valid[3]),
    .kernel_index (engine_kernel_index[3]),
    .kernel_value (engine_kernel_value[3]),
    .out_valid    (engine_out_valid[3]),
    .out_data     (engine_out_data[3]),
    .out_row      (engine_out_row[3]),
    .out_pair     (engine_out_pair[3]),
    .out_hold     (engine_out_hold[3])
  );

  // the flow stitches the chains
  assign scan_out = '0;

endmodule
