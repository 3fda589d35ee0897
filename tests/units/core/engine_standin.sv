// Tile engine stand-in for the core unit bench: checks the pixels it is sent
// against the model's tile inputs and answers with the model's tile outputs.
// It keeps the port rules at their limits: after it sees out_hold it still
// sends eight beats, and its pixel_hold lets through only what its rule allows.
module engine_standin #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_start,
  output logic        tile_done,
  output logic        idle,
  input  logic        pixel_valid,
  input  logic [63:0] pixel_data,
  output logic        pixel_hold,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [5:0]  out_row,
  output logic [4:0]  out_pair,
  input  logic        out_hold
);

  localparam int IN_BEATS = 968;
  localparam int OUT_BEATS = 2048;
  localparam int TILE_LINES = IN_BEATS + OUT_BEATS;
  localparam int MAX_TILES = 16;

  logic [63:0] lines [TILE_LINES * MAX_TILES + 1];
  string       folder;
  int          realistic;
  int          compute;
  int          seed;
  int          errors;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/units_core/vectors/full";
    end
    if (!$value$plusargs("realistic=%d", realistic)) begin
      realistic = 0;
    end
    if (!$value$plusargs("compute=%d", compute)) begin
      compute = realistic ? 4200 : 40;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed = seed * 17 + ENGINE;
    $readmemh($sformatf("%s/engine%0d.hex", folder, ENGINE), lines);
  end

  typedef enum logic [1:0] {
    WAITING,
    TAKING,
    COMPUTING,
    SENDING
  } state_t;

  state_t state;
  int     tile;
  int     taken;
  int     consumed;
  int     sent;
  int     timer;
  int     cycle;
  int     held_beats;
  int     late_beats;
  logic   hold_seen;
  logic   done_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAITING;
      tile <= 0;
      idle <= 1'b1;
      tile_done <= 1'b0;
      pixel_hold <= 1'b0;
      out_valid <= 1'b0;
      hold_seen <= 1'b1;
      held_beats <= 0;
      late_beats <= 0;
      done_next <= 1'b0;
      cycle <= 0;
      errors <= 0;
    end
    else begin
      cycle <= cycle + 1;
      hold_seen <= out_hold;
      tile_done <= 1'b0;
      out_valid <= 1'b0;

      // pixels: check each one and the hold rule
      if (pixel_valid) begin
        if (state != TAKING || taken >= IN_BEATS) begin
          $error("engine %0d: pixel beat outside a tile", ENGINE);
        end
        else if (pixel_data !== lines[tile * TILE_LINES + taken]) begin
          if (errors < 10) begin
            $error("engine %0d tile %0d beat %0d: pixels %h, expected %h", ENGINE, tile, taken, pixel_data, lines[tile * TILE_LINES + taken]);
          end
          errors <= errors + 1;
        end
        taken <= taken + 1;
      end
      if (pixel_hold) begin
        held_beats <= held_beats + int'(pixel_valid);
        if (held_beats + int'(pixel_valid) > 10) begin
          $error("engine %0d: more than 10 pixel beats while held", ENGINE);
        end
      end
      else begin
        held_beats <= 0;
      end

      case (state)
        WAITING: begin
          if (tile_start) begin
            state <= TAKING;
            idle <= 1'b0;
            taken <= 0;
            consumed <= 0;
          end
        end

        // a realistic engine takes 22 beats in every 32 cycles and holds at 4 waiting
        TAKING: begin
          if (realistic != 0) begin
            if ((cycle % 32) < 22 && consumed < taken + int'(pixel_valid)) begin
              consumed <= consumed + 1;
            end
            pixel_hold <= (taken + int'(pixel_valid) - consumed) >= 4;
          end
          else begin
            pixel_hold <= ($urandom(seed + cycle) % 8) == 0;
          end
          if (taken + int'(pixel_valid) == IN_BEATS) begin
            state <= COMPUTING;
            pixel_hold <= 1'b1;
            timer <= compute;
          end
        end

        COMPUTING: begin
          if (timer == 0) begin
            state <= SENDING;
            sent <= 0;
            late_beats <= 0;
          end
          else begin
            timer <= timer - 1;
          end
        end

        // after seeing out_hold, eight more beats go out before the engine stops
        SENDING: begin
          if (!hold_seen || late_beats < 8) begin
            out_valid <= 1'b1;
            out_data <= lines[tile * TILE_LINES + IN_BEATS + sent][31:0];
            out_row <= 6'(sent / 32);
            out_pair <= 5'(sent % 32);
            sent <= sent + 1;
            if (hold_seen) begin
              late_beats <= late_beats + 1;
            end
            if (sent + 1 == OUT_BEATS) begin
              state <= WAITING;
              tile <= tile + 1;
              done_next <= 1'b1;
              pixel_hold <= 1'b0;
            end
          end
          if (!hold_seen) begin
            late_beats <= 0;
          end
        end

        default: begin
          state <= WAITING;
        end
      endcase

      if (done_next) begin
        done_next <= 1'b0;
        tile_done <= 1'b1;
        idle <= 1'b1;
      end
    end
  end

  final begin
    if (errors != 0) begin
      $error("engine %0d: %0d pixel mismatches", ENGINE, errors);
    end
  end

endmodule
