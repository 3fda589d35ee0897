// Pass sequencing of one tile. A tile runs the row FFT while its pixels load,
// then the column FFT with the kernel, the column IFFT and the row IFFT; each
// pass begins in the cycle after the previous one issued its last write, with
// that pass's block shift taken from the OR of everything it wrote. The tile is
// done when the output unit has sent the last beat.
module engine_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tile_start,
  input  logic        pixel_valid,
  input  logic        kernel_valid,
  input  logic        last_beat,
  input  logic        pass_written,
  input  logic [14:0] magnitude_next,
  input  logic        finished,

  output logic        tile_begin,
  output logic        pass_start,
  output logic [1:0]  pass,
  output logic        pass_running,
  output logic        loading,
  output logic        draining,
  output logic        drain_start,
  output logic        inverse,
  output logic [3:0]  read_shift,
  output logic [6:0]  exponent,
  output logic        kernel_write,

  output logic        idle,
  output logic        tile_done,
  output logic        pixel_hold
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ROWS,
    STATE_COLUMNS,
    STATE_INVERSE_COLUMNS,
    STATE_INVERSE_ROWS,
    STATE_DRAIN
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        loaded_q;
  logic [3:0]  shift;

  assign tile_begin = state_q == STATE_IDLE && tile_start;
  assign pass_running = state_q inside {STATE_ROWS, STATE_COLUMNS, STATE_INVERSE_COLUMNS, STATE_INVERSE_ROWS};
  assign pass_start = tile_begin || (pass_written && state_q inside {STATE_ROWS, STATE_COLUMNS, STATE_INVERSE_COLUMNS});
  assign inverse = state_q inside {STATE_INVERSE_COLUMNS, STATE_INVERSE_ROWS};
  assign loading = state_q == STATE_ROWS && !loaded_q;
  assign draining = state_q inside {STATE_INVERSE_ROWS, STATE_DRAIN};
  assign drain_start = pass_written && state_q == STATE_INVERSE_COLUMNS;
  assign kernel_write = kernel_valid && state_q == STATE_IDLE;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (tile_start) begin
          state_next = STATE_ROWS;
        end
      end
      STATE_ROWS: begin
        if (pass_written) begin
          state_next = STATE_COLUMNS;
        end
      end
      STATE_COLUMNS: begin
        if (pass_written) begin
          state_next = STATE_INVERSE_COLUMNS;
        end
      end
      STATE_INVERSE_COLUMNS: begin
        if (pass_written) begin
          state_next = STATE_INVERSE_ROWS;
        end
      end
      STATE_INVERSE_ROWS: begin
        if (pass_written) begin
          state_next = STATE_DRAIN;
        end
      end
      default: begin
        if (finished) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_comb begin
    case (state_q)
      STATE_COLUMNS: pass = 2'd1;
      STATE_INVERSE_COLUMNS: pass = 2'd2;
      STATE_INVERSE_ROWS, STATE_DRAIN: pass = 2'd3;
      default: pass = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end
    else begin
      state_q <= state_next;
    end
  end

  // leading zeros of the pass's magnitude OR in 15 bits
  always_comb begin
    shift = 4'd15;
    for (int b = 0; b < 15; b++) begin
      if (magnitude_next[b]) begin
        shift = 4'(14 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_begin) begin
      read_shift <= 4'd0;
      exponent <= 7'd12;
    end
    else if (pass_start) begin
      read_shift <= shift;
      exponent <= exponent - 7'(shift);
    end
  end

  // ports
  always_ff @(posedge clk) begin
    if (!rst_n || tile_begin) begin
      loaded_q <= 1'b0;
    end
    else if (last_beat) begin
      loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      tile_done <= 1'b0;
      pixel_hold <= 1'b1;
    end
    else begin
      idle <= state_next == STATE_IDLE;
      tile_done <= finished;
      pixel_hold <= state_next != STATE_IDLE && (last_beat || (loaded_q && !tile_begin));
    end
  end

  // Assertions judge nothing before the first reset, because the flops that they read
  // hold their start values until then. Those start values can also hold the registered
  // reset low for a few cycles before the pin ever falls, so only a reset of eight cycles
  // counts (the pin's shortest is 64). The flags drive no logic, so synthesis drops them.
  bit [2:0] reset_cycles = 3'd0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // the source keeps to the protocol
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(tile_start && state_q != STATE_IDLE))
      else $error("engine control: tile_start while a tile runs");
      assert (!(kernel_valid && state_q != STATE_IDLE))
      else $error("engine control: kernel write while a tile runs");
      assert (!(pixel_valid && !tile_begin && !loading))
      else $error("engine control: pixel beat outside a tile's load");
    end
  end

endmodule
