// Frame phases of the core: intake, then iterations of exposure clear, tile
// pass and dose pass until the largest change falls below the threshold or the
// iteration limit is reached, then readout. The clear runs under the first
// tiles, whose engines send nothing for thousands of cycles. Every engine that
// has a tile at a given quadrant position starts it in the same cycle, and the
// next position starts once all of them have reported their tile done.
module sequencer (
  input  logic        clk,
  input  logic        reset_n,

  // configuration, stable from frame start on
  input  logic        frame_start,
  input  logic [1:0]  cfg_tiles_minus_one,
  input  logic [15:0] cfg_threshold,
  input  logic [7:0]  cfg_iteration_limit,

  // units
  input  logic        clear_done,
  input  logic        intake_written,
  input  logic [3:0]  engine_idle,
  input  logic [3:0]  engine_tile_done,
  input  logic        exposure_idle,
  input  logic        dose_written,
  input  logic [15:0] largest_change,
  input  logic [15:0] clamped_count,
  input  logic        readout_done,

  // tile pass
  output logic        exposure_clear,
  output logic [3:0]  tile_begin,
  output logic        tile_row_index,
  output logic        tile_column_index,

  // dose pass
  output logic        dose_active,
  output logic        dose_start,
  output logic        dose_step,
  output logic [6:0]  dose_row,
  output logic [3:0]  dose_word,
  output logic        dose_last,

  output logic        readout_start,

  // status
  output logic        core_idle,
  output logic        status_busy,
  output logic        status_converged,
  output logic [7:0]  status_iterations,
  output logic [15:0] status_last_change,
  output logic [15:0] status_clamped
);

  typedef enum logic [3:0] {
    IDLE,
    INTAKE,
    ITERATION,
    TILE_LAUNCH,
    TILE_WAIT,
    DRAIN,
    DOSE_SCAN,
    DOSE_WAIT,
    DECIDE,
    READOUT
  } phase_t;

  localparam logic [3:0] SETTLE = 4'd8;

  phase_t     phase;
  logic [1:0] tile;
  logic [3:0] running;
  logic [3:0] finished;
  logic [3:0] wait_count;
  logic [2:0] dose_phase;
  logic [7:0] limit;
  logic       dose_last_sent;

  // engines with a tile at quadrant position (tile[1], tile[0])
  logic [1:0] north_rows;
  logic [1:0] south_rows;
  logic [3:0] tile_engines;

  assign north_rows = (cfg_tiles_minus_one == 2'd0) ? 2'd1 : 2'd2;
  assign south_rows = (cfg_tiles_minus_one == 2'd3) ? 2'd2 : (cfg_tiles_minus_one == 2'd2) ? 2'd1 : 2'd0;

  // rows and columns have the same extents, so west = north and east = south
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      tile_engines[e] = ({1'b0, tile[1]} < ((e >= 2) ? south_rows : north_rows)) && ({1'b0, tile[0]} < ((e % 2 == 1) ? south_rows : north_rows));
    end
  end

  // Dose scan extent. The scan position is kept twice: dose_row and dose_word
  // drive the map's and the exposure's copies on both sides of the block, and
  // the sequencer counts and compares on its own copy beside it.
  logic [6:0] last_dose_row;
  logic [3:0] last_dose_word;
  logic [6:0] scan_row;
  logic [3:0] scan_word;
  logic       scan_end;

  assign last_dose_row = (cfg_tiles_minus_one == 2'd0) ? 7'd43 : 7'd87;
  assign last_dose_word = (cfg_tiles_minus_one == 2'd0) ? 4'd5 : 4'd10;
  assign scan_end = scan_row == last_dose_row && scan_word == last_dose_word;

  assign limit = (cfg_iteration_limit == 8'd0) ? 8'd1 : cfg_iteration_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
      tile <= 2'd0;
      running <= 4'd0;
      finished <= 4'd0;
      wait_count <= 4'd0;
      dose_phase <= 3'd0;
      dose_row <= 7'd0;
      dose_word <= 4'd0;
      scan_row <= 7'd0;
      scan_word <= 4'd0;
      exposure_clear <= 1'b0;
      tile_begin <= 4'd0;
      tile_row_index <= 1'b0;
      tile_column_index <= 1'b0;
      dose_active <= 1'b0;
      dose_start <= 1'b0;
      dose_step <= 1'b0;
      dose_last <= 1'b0;
      readout_start <= 1'b0;
      status_busy <= 1'b0;
      status_converged <= 1'b0;
      status_iterations <= 8'd0;
      status_last_change <= 16'd0;
      status_clamped <= 16'd0;
    end
    else begin
      exposure_clear <= 1'b0;
      tile_begin <= 4'd0;
      dose_start <= 1'b0;
      dose_step <= 1'b0;
      dose_last <= 1'b0;
      readout_start <= 1'b0;

      case (phase)
        IDLE: begin
          if (frame_start) begin
            phase <= INTAKE;
            status_busy <= 1'b1;
            status_converged <= 1'b0;
            status_iterations <= 8'd0;
            status_last_change <= 16'd0;
            status_clamped <= 16'd0;
          end
        end

        INTAKE: begin
          if (intake_written) begin
            phase <= ITERATION;
          end
        end

        ITERATION: begin
          exposure_clear <= 1'b1;
          tile <= 2'd0;
          phase <= TILE_LAUNCH;
        end

        TILE_LAUNCH: begin
          if (tile_engines == 4'd0) begin
            tile <= tile + 2'd1;
            if (tile == 2'd3) begin
              phase <= DRAIN;
              wait_count <= 4'd0;
            end
          end
          else if ((tile_engines & ~engine_idle) == 4'd0) begin
            tile_begin <= tile_engines;
            tile_row_index <= tile[1];
            tile_column_index <= tile[0];
            running <= tile_engines;
            finished <= 4'd0;
            phase <= TILE_WAIT;
          end
        end

        TILE_WAIT: begin
          finished <= finished | (engine_tile_done & running);
          if ((finished | (engine_tile_done & running)) == running) begin
            tile <= tile + 2'd1;
            phase <= (tile == 2'd3) ? DRAIN : TILE_LAUNCH;
            wait_count <= 4'd0;
          end
        end

        // the last beats are still on their way into the collectors
        DRAIN: begin
          if (wait_count != SETTLE) begin
            wait_count <= wait_count + 4'd1;
          end
          else if (exposure_idle) begin
            phase <= DOSE_SCAN;
            dose_active <= 1'b1;
            dose_start <= 1'b1;
            dose_phase <= 3'd0;
            dose_row <= 7'd0;
            dose_word <= 4'd0;
            scan_row <= 7'd0;
            scan_word <= 4'd0;
          end
        end

        // a step every eight cycles, one pixel a cycle in each lane
        DOSE_SCAN: begin
          dose_phase <= dose_phase + 3'd1;
          if (dose_phase == 3'd0) begin
            dose_step <= 1'b1;
            dose_last <= scan_end;
          end
          if (dose_phase == 3'd7) begin
            if (dose_last_sent) begin
              phase <= DOSE_WAIT;
              wait_count <= 4'd0;
            end
            else if (scan_word == last_dose_word) begin
              dose_word <= 4'd0;
              dose_row <= scan_row + 7'd1;
              scan_word <= 4'd0;
              scan_row <= scan_row + 7'd1;
            end
            else begin
              dose_word <= scan_word + 4'd1;
              scan_word <= scan_word + 4'd1;
            end
          end
        end

        // the lane figures are still in the reduction registers after the last write
        DOSE_WAIT: begin
          if (wait_count != 4'd0 || dose_written) begin
            wait_count <= wait_count + 4'd1;
          end
          if (wait_count == SETTLE) begin
            phase <= DECIDE;
          end
        end

        DECIDE: begin
          dose_active <= 1'b0;
          status_iterations <= status_iterations + 8'd1;
          status_last_change <= largest_change;
          status_clamped <= clamped_count;
          status_converged <= largest_change < cfg_threshold;
          if (largest_change < cfg_threshold || status_iterations + 8'd1 >= limit) begin
            phase <= READOUT;
            readout_start <= 1'b1;
          end
          else begin
            phase <= ITERATION;
          end
        end

        READOUT: begin
          if (readout_done) begin
            phase <= IDLE;
            status_busy <= 1'b0;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // the step in flight is the last of the scan
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dose_last_sent <= 1'b0;
    end
    else if (dose_start) begin
      dose_last_sent <= 1'b0;
    end
    else if (dose_step && dose_last) begin
      dose_last_sent <= 1'b1;
    end
  end

  // Registered, because the ring crossing's start take fans out to every
  // configuration register. It follows the phase in the same cycle, and the
  // intake's clear, which comes from the west edge, two cycles late.
  logic intake_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intake_clear <= 1'b0;
      core_idle <= 1'b0;
    end
    else begin
      intake_clear <= clear_done;
      core_idle <= intake_clear && ((phase == IDLE && !frame_start) || (phase == READOUT && readout_done));
    end
  end

endmodule
