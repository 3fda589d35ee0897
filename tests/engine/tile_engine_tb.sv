// Unit testbench of the tile engine against the reference model's vectors
`timescale 1ns/1ps

module tile_engine_tb;

  import fec_pkg::*;

  localparam int TILES = 12;
  localparam int KERNELS = 6;
  localparam int COEFFICIENTS = 1089;
  localparam int BEATS_IN = 968;
  localparam int BEATS_OUT = 2048;
  localparam int WATCHDOG = 600000;
  localparam string CASES = "tests/cases/engine/";

  // stimulus and checks
  logic [15:0] kernels [KERNELS*COEFFICIENTS];
  logic [7:0]  plan [TILES];
  logic [63:0] pixels [TILES*BEATS_IN];
  logic [31:0] expected [TILES*BEATS_OUT];

  string test;
  int    seed;
  real   period_ns;
  bit    stalls;
  int    errors;
  int    cycle;

  // design under test
  logic                          clk;
  logic                          rst_n;
  logic                          scan_en;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;
  logic                          tile_start;
  logic                          tile_done;
  logic                          idle;
  logic                          pixel_valid;
  logic [63:0]                   pixel_data;
  logic                          pixel_hold;
  logic                          kernel_valid;
  logic [10:0]                   kernel_index;
  logic [15:0]                   kernel_value;
  logic                          out_valid;
  logic [31:0]                   out_data;
  logic [5:0]                    out_row;
  logic [4:0]                    out_pair;
  logic                          out_hold;

  tile_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tile_start   (tile_start),
    .tile_done    (tile_done),
    .idle         (idle),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_hold   (pixel_hold),
    .kernel_valid (kernel_valid),
    .kernel_index (kernel_index),
    .kernel_value (kernel_value),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_row      (out_row),
    .out_pair     (out_pair),
    .out_hold     (out_hold)
  );

  // The stimulus changes the inputs at the clock's falling edge. When they changed at the
  // rising edge, rst_n reached the flops that read it at that edge in simulation, but the
  // logic in front of the macro strobes only at the next one, so the first cycle of a reset
  // went unseen.
  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // what the engine should be doing, kept by the stimulus
  int  tile_number;
  int  beats_expected;
  bit  tile_running;
  int  start_edge;
  int  last_pixel_edge;
  int  last_out_edge;
  int  tile_cycles;
  int  pixel_count;
  int  tiles_finished;
  int  settle;

  // output checks at every edge
  int          out_count;
  int          hold_edges;
  int          beats_after_hold;
  int          most_after_hold;
  logic [42:0] out_previous;
  logic [1:0]  reset_history = 2'b11;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
    // The engine registers rst_n, so its outputs follow the pin two edges late. In reset no
    // tile runs and pixel_hold is high.
    if (reset_history[1] == 1'b0) begin
      if (pixel_hold !== 1'b1 || idle !== 1'b1 || tile_done !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in reset: pixel_hold %b idle %b tile_done %b out_valid %b", pixel_hold, idle,
                       tile_done, out_valid));
      end
    end
    reset_history = {reset_history[0], rst_n};
    if (!rst_n) begin
      // outputs are checked again two edges after the release
      settle = 2;
      tile_running = 1'b0;
      out_count = 0;
      hold_edges = 0;
      beats_after_hold = 0;
    end
    else begin
      // the engine's view of the source
      if (tile_start) begin
        tile_running = 1'b1;
        start_edge = cycle;
        pixel_count = 0;
        last_pixel_edge = -1;
      end
      if (pixel_valid) begin
        pixel_count++;
        if (pixel_count == BEATS_IN) begin
          last_pixel_edge = cycle;
        end
      end

      if (settle > 0) begin
        settle--;
      end
      else begin
        // beats: order, data and the hold limit
        if (out_valid) begin
          if (!tile_running || out_count >= BEATS_OUT) begin
            fail("beat outside a tile");
          end
          else begin
            if (out_row != 6'(out_count / 32) || out_pair != 5'(out_count % 32)) begin
              fail($sformatf("beat %0d carries row %0d pair %0d", out_count, out_row, out_pair));
            end
            if (out_data !== expected[tile_number*BEATS_OUT + out_count]) begin
              fail($sformatf("tile %0d row %0d pair %0d: %h, expected %h", tile_number, out_row, out_pair,
                             out_data, expected[tile_number*BEATS_OUT + out_count]));
            end
            out_count++;
            if (out_count == BEATS_OUT) begin
              last_out_edge = cycle;
            end
          end
          if (hold_edges > 0) begin
            beats_after_hold++;
          if (beats_after_hold > most_after_hold) begin
            most_after_hold = beats_after_hold;
          end
            if (beats_after_hold > HOLD_SLACK) begin
              fail("more than 8 beats after out_hold");
            end
          end
        end
        else if (out_previous !== {out_data, out_row, out_pair} && out_count > 0) begin
          fail("beat fields change without out_valid");
        end
        out_previous = {out_data, out_row, out_pair};
        if (out_hold) begin
          hold_edges++;
        end
        else begin
          hold_edges = 0;
          beats_after_hold = 0;
        end

        // tile_done one cycle after the last beat, together with idle
        if (tile_done !== (tile_running && out_count == BEATS_OUT && cycle == last_out_edge + 1)) begin
          fail($sformatf("tile_done %b", tile_done));
        end
        if (tile_running && tile_done) begin
          tile_cycles = cycle - start_edge;
          tile_running = 1'b0;
          tiles_finished++;
        end

        // idle and pixel_hold
        if (idle !== !(tile_running && cycle >= start_edge + 2)) begin
          fail($sformatf("idle %b start %0d", idle, start_edge));
        end
        if (pixel_hold !== (tile_running && last_pixel_edge >= 0 && cycle >= last_pixel_edge + 2)) begin
          fail($sformatf("pixel_hold %b last %0d", pixel_hold, last_pixel_edge));
        end
      end
    end
  end

  // kernel writes, at least four cycles apart
  task automatic load_kernel(input int kernel);
    for (int index = 0; index < COEFFICIENTS; index++) begin
      kernel_valid <= 1'b1;
      kernel_index <= 11'(index);
      kernel_value <= kernels[kernel*COEFFICIENTS + index];
      @(negedge clk);
      kernel_valid <= 1'b0;
      kernel_index <= 11'($urandom);
      kernel_value <= 16'($urandom);
      repeat (stalls ? $urandom_range(3, 6) : 3) @(negedge clk);
    end
  endtask

  task automatic write_coefficient(input int index, input logic [15:0] value);
    kernel_valid <= 1'b1;
    kernel_index <= 11'(index);
    kernel_value <= value;
    @(negedge clk);
    kernel_valid <= 1'b0;
    kernel_index <= 11'($urandom);
    kernel_value <= 16'($urandom);
    repeat (3) @(negedge clk);
  endtask

  // A coefficient with its sign bit flipped, cut by a reset that the engine first sees the
  // given number of edges after the one that takes it. Within five edges it must be lost, so
  // the store still holds the loaded kernel; later it must have landed, and the loaded value
  // is written again. Another coefficient, flipped before the cut, is put back in the first
  // cycle after the reset, so that write must land too.
  task automatic kernel_cut(input int gap, input int length);
    int index;
    int other;

    index = $urandom_range(0, COEFFICIENTS - 1);
    other = (index + $urandom_range(1, COEFFICIENTS - 1)) % COEFFICIENTS;
    write_coefficient(other, kernels[other] ^ 16'h8000);
    repeat (4) @(negedge clk);
    kernel_valid <= 1'b1;
    kernel_index <= 11'(index);
    kernel_value <= kernels[index] ^ 16'h8000;
    @(negedge clk);
    kernel_valid <= 1'b0;
    repeat (gap - 1) @(negedge clk);
    apply_reset(length);
    write_coefficient(other, kernels[other]);
    if (gap > 5) begin
      write_coefficient(index, kernels[index]);
    end
    repeat (8) @(negedge clk);
  endtask

  // one tile: start, pixels with optional gaps, wait for the last beat
  task automatic run_tile(input int number);
    int finished;

    while (!idle) begin
      @(negedge clk);
    end
    tile_number = number;
    out_count = 0;
    last_pixel_edge = -1;
    start_edge = WATCHDOG;
    finished = tiles_finished;
    tile_start <= 1'b1;
    for (int beat = 0; beat < BEATS_IN; beat++) begin
      // the first beat comes with tile_start or later
      if (stalls && $urandom_range(0, 9) == 0) begin
        // pixel_data carries noise while pixel_valid is low
        pixel_valid <= 1'b0;
        repeat (1 + $urandom_range(0, 40)) begin
          pixel_data <= {$urandom, $urandom};
          @(negedge clk);
          tile_start <= 1'b0;
        end
      end
      pixel_valid <= 1'b1;
      pixel_data <= pixels[number*BEATS_IN + beat];
      @(negedge clk);
      tile_start <= 1'b0;
    end
    pixel_valid <= 1'b0;
    pixel_data <= {$urandom, $urandom};
    while (tiles_finished == finished) begin
      @(negedge clk);
    end
    $display("tile %0d: kernel %0d, %0d cycles from tile_start to tile_done", number, plan[number], tile_cycles);
  endtask

  // random out_hold
  initial begin
    out_hold = 1'b0;
    forever begin
      @(negedge clk);
      if (stalls && !out_hold && $urandom_range(0, 29) == 0) begin
        out_hold <= 1'b1;
        repeat ($urandom_range(1, 60)) @(negedge clk);
        out_hold <= 1'b0;
      end
    end
  end

  task automatic apply_reset(input int length);
    rst_n <= 1'b0;
    tile_start <= 1'b0;
    pixel_valid <= 1'b0;
    kernel_valid <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    int loaded;
    int figure;

    errors = 0;
    cycle = 0;
    tile_running = 1'b0;
    tiles_finished = 0;
    most_after_hold = 0;
    settle = 2;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    tile_start = 1'b0;
    pixel_valid = 1'b0;
    pixel_data = '0;
    kernel_valid = 1'b0;
    kernel_index = '0;
    kernel_value = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stalls = test != "basic";

    $readmemh({CASES, "kernels.hex"}, kernels);
    $readmemh({CASES, "plan.hex"}, plan);
    $readmemh({CASES, "pixels.hex"}, pixels);
    $readmemh({CASES, "expected.hex"}, expected);

    apply_reset(5);
    if (test == "kernel_reset") begin
      // resets in every pass and in every cycle of a coefficient write must leave the kernel as loaded
      load_kernel(0);
      run_tile(0);
      for (int cut = 0; cut < 4; cut++) begin
        fork
          run_tile(1 + cut % 2);
          begin
            repeat (300 + cut * 2000 + $urandom_range(0, 1200)) @(negedge clk);
          end
        join_any
        disable fork;
        apply_reset($urandom_range(1, 4));
        run_tile(cut % 2 == 0 ? 2 : 1);
      end
      for (int cut = 0; cut < 16; cut++) begin
        kernel_cut(1 + cut % 8, 1 + cut / 8);
      end
      for (int number = 0; number < 3; number++) begin
        run_tile(number);
      end
    end
    else if (test == "reset") begin
      // a tile cut short in each pass, then tiles on the kernel kept through the reset
      load_kernel(0);
      run_tile(0);
      for (int cut = 0; cut < 4; cut++) begin
        fork
          run_tile(1 + cut % 2);
          begin
            repeat (200 + cut * 2000 + $urandom_range(0, 800)) @(negedge clk);
          end
        join_any
        disable fork;
        apply_reset(1 + cut);
        run_tile(cut % 2 == 0 ? 2 : 0);
      end
    end
    else begin
      loaded = -1;
      figure = 0;
      for (int number = 0; number < TILES; number++) begin
        if (int'(plan[number]) != loaded) begin
          loaded = plan[number];
          load_kernel(loaded);
        end
        run_tile(number);
        if (number == 0) begin
          figure = tile_cycles;
        end
      end
      if (!stalls) begin
        $display("FIGURE cycles %0d", figure);
      end
      else begin
        $display("at most %0d beats after out_hold", most_after_hold);
      end
    end

    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
