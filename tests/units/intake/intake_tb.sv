// Unit bench of the intake against cases written by make_cases.py from model.intake()
`timescale 1ps/1ps

module intake_tb;

  localparam int HALF = 370;
  localparam int RESET_CYCLES = 64;
  localparam int HEADER_WORDS = 16;
  localparam int MAX_CASES = 64;
  localparam int MAX_SHOTS = 1 << 17;
  localparam int MAX_WORDS = 1 << 17;
  localparam int FULL_RATE = 1;
  localparam int NO_STALL = 2;
  localparam int MUST_STALL = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF) clk = ~clk;

  logic core_async_n;
  logic core_reset_n;

  reset_sync u_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .async_reset_n (core_async_n),
    .sync_reset_n  (core_reset_n)
  );

  logic         shot_valid = 1'b0;
  logic         shot_ready_q;
  logic         shot_ready;
  logic [63:0]  shot_data = '0;
  logic         frame_start = 1'b0;
  logic [1:0]   cfg_tiles_minus_one = 2'd3;
  logic [5:0]   cfg_density_shift = 6'd0;
  logic [15:0]  cfg_initial_dose = 16'd0;
  logic         clear_done;
  logic         intake_done;
  logic [15:0]  dropped_count;
  logic         flush_valid;
  logic [7:0]   flush_row;
  logic [4:0]   flush_word;
  logic [255:0] flush_data;

  assign shot_ready = shot_ready_q && core_async_n;

  intake dut (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .shot_valid          (shot_valid),
    .shot_ready          (shot_ready_q),
    .shot_data           (shot_data),
    .frame_start         (frame_start),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .cfg_density_shift   (cfg_density_shift),
    .cfg_initial_dose    (cfg_initial_dose),
    .clear_done          (clear_done),
    .intake_done         (intake_done),
    .dropped_count       (dropped_count),
    .flush_valid         (flush_valid),
    .flush_row           (flush_row),
    .flush_word          (flush_word),
    .flush_data          (flush_data)
  );

  // cases
  logic [31:0]  header [MAX_CASES * HEADER_WORDS];
  logic [63:0]  shots [MAX_SHOTS];
  logic [255:0] expected [MAX_WORDS];
  string        names [$];

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  // map writes of the running case
  int  map_side;
  int  map_words;
  int  map_base;
  bit  checking = 1'b0;
  int  writes;
  bit  written [176 * 22];
  int  write_errors;

  always @(posedge clk) begin
    if (core_reset_n && flush_valid) begin
      if (!checking) begin
        $display("ERROR map write outside a frame: row %0d word %0d", flush_row, flush_word);
        errors++;
      end
      else if (flush_row >= map_side || flush_word >= map_words) begin
        $display("ERROR map write at row %0d word %0d outside the map", flush_row, flush_word);
        errors++;
      end
      else begin
        int index;
        index = flush_row * map_words + flush_word;
        if (written[index]) begin
          $display("ERROR map row %0d word %0d written twice", flush_row, flush_word);
          errors++;
        end
        written[index] = 1'b1;
        writes++;
        if (flush_data !== expected[map_base + index]) begin
          if (write_errors < 4)
            $display("ERROR map row %0d word %0d: %h, expected %h", flush_row, flush_word, flush_data,
                     expected[map_base + index]);
          write_errors++;
          errors++;
        end
      end
    end
  end

  // records may only be taken between frame start and the end record
  bit port_expected_open = 1'b0;

  always @(posedge clk) begin
    if (shot_valid && shot_ready && !port_expected_open) begin
      $display("ERROR record taken at %0t while the port should be closed", $realtime);
      errors++;
    end
  end

  // intake_done pulses
  int done_pulses = 0;

  always @(posedge clk) begin
    if (core_reset_n && intake_done)
      done_pulses++;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // one frame; abort_after > 0 asserts the core reset after that many records
  task automatic run_case(input int index, input int abort_after, output bit aborted);
    int  tiles_minus_one;
    int  base;
    int  count;
    int  taken_expected;
    int  dropped_expected;
    int  flags;
    int  next;
    int  taken;
    int  stalls;
    int  ready_low;
    longint start_cycle;
    longint first_take;
    longint end_take;
    bit  frame_over;
    bit  end_seen;
    int  done_before;
    int  edges;
    int  first_edge;
    int  done_edge;

    tiles_minus_one = header[index * HEADER_WORDS];
    base = header[index * HEADER_WORDS + 3];
    count = header[index * HEADER_WORDS + 4];
    taken_expected = header[index * HEADER_WORDS + 5];
    dropped_expected = header[index * HEADER_WORDS + 6];
    map_base = header[index * HEADER_WORDS + 7];
    flags = header[index * HEADER_WORDS + 8];
    map_side = 44 * (tiles_minus_one + 1);
    map_words = (map_side + 7) / 8;
    aborted = 1'b0;

    wait (clear_done === 1'b1);
    @(negedge clk);
    writes = 0;
    write_errors = 0;
    foreach (written[i])
      written[i] = 1'b0;
    checking = 1'b1;
    done_before = done_pulses;

    // records are offered before the frame starts and must wait for it
    shot_valid = 1'b1;
    shot_data = shots[base];
    cycles(3);
    if (shot_ready !== 1'b0) begin
      $display("ERROR %s: shot_ready high before frame start", names[index]);
      errors++;
    end
    @(negedge clk);
    frame_start = 1'b1;
    cfg_tiles_minus_one = 2'(tiles_minus_one);
    cfg_density_shift = 6'(header[index * HEADER_WORDS + 1]);
    cfg_initial_dose = 16'(header[index * HEADER_WORDS + 2]);
    start_cycle = cycle;
    @(negedge clk);
    port_expected_open = 1'b1;
    frame_start = 1'b0;
    cfg_tiles_minus_one = 2'($urandom);
    cfg_density_shift = 6'($urandom);
    cfg_initial_dose = 16'($urandom);

    next = 0;
    taken = 0;
    stalls = 0;
    ready_low = 0;
    first_take = -1;
    end_take = -1;
    end_seen = 1'b0;
    frame_over = 1'b0;
    // the edge that sampled frame_start has passed
    edges = 1;
    while (!frame_over) begin
      @(posedge clk);
      edges++;
      if (shot_valid && shot_ready) begin
        if (first_take < 0) begin
          first_take = cycle;
          first_edge = edges;
        end
        if (end_seen) begin
          $display("ERROR %s: record %0d taken after the end record", names[index], next);
          errors++;
        end
        if (shot_data[56])
          end_seen = 1'b1;
        if (shot_data[56] && end_take < 0)
          end_take = cycle;
        taken++;
        next++;
      end
      else if (shot_valid && first_take >= 0 && !end_seen) begin
        stalls++;
      end
      if (first_take >= 0 && !end_seen && !shot_ready)
        ready_low++;
      if (intake_done && core_reset_n) begin
        frame_over = 1'b1;
        done_edge = edges;
      end
      if (abort_after > 0 && next >= abort_after) begin
        aborted = 1'b1;
        frame_over = 1'b1;
      end
      if (cycle - start_cycle > 200000) begin
        $display("ERROR %s: no intake_done", names[index]);
        errors++;
        frame_over = 1'b1;
      end
      #1;
      @(negedge clk);
      if (end_seen)
        port_expected_open = 1'b0;
      if (next < count && ((flags & FULL_RATE) != 0 || $urandom_range(0, 3) != 0)) begin
        shot_valid = 1'b1;
        shot_data = shots[base + next];
      end
      else begin
        shot_valid = 1'b0;
        shot_data = {$urandom, $urandom};
      end
    end
    if (aborted)
      return;

    // the next frame's records stay offered and are not taken
    cycles(20);
    shot_valid = 1'b0;
    checking = 1'b0;
    if (taken != taken_expected) begin
      $display("ERROR %s: %0d records taken, expected %0d", names[index], taken, taken_expected);
      errors++;
    end
    if (writes != map_side * map_words) begin
      $display("ERROR %s: %0d map words written, expected %0d", names[index], writes, map_side * map_words);
      errors++;
    end
    if (dropped_count != 16'(dropped_expected)) begin
      $display("ERROR %s: dropped %0d, expected %0d", names[index], dropped_count, dropped_expected);
      errors++;
    end
    if (done_pulses != done_before + 1) begin
      $display("ERROR %s: %0d intake_done pulses", names[index], done_pulses - done_before);
      errors++;
    end
    if ((flags & NO_STALL) != 0 && ready_low != 0) begin
      $display("ERROR %s: shot_ready low for %0d cycles of the intake", names[index], ready_low);
      errors++;
    end
    if ((flags & MUST_STALL) != 0 && ready_low == 0) begin
      $display("ERROR %s: rows this short should stall", names[index]);
      errors++;
    end
    $display("case %s taken %6d dropped %5d first take at edge %0d, intake %6d cycles, ready low %5d, done %0d edges after the end record",
             names[index], taken, dropped_count, first_edge, end_take - first_take + 1,
             ready_low, done_edge - first_edge - int'(end_take - first_take));
    if (names[index] == "full_frame") begin
      // edge 1 samples frame_start high
      $display("FIGURE intake_first_shot_edge %0d", first_edge);
      $display("FIGURE intake_full_frame_ready_low %0d", ready_low);
    end
    if (names[index] == "rows_90")
      $display("FIGURE intake_rows_90_ready_low %0d", ready_low);
  endtask

  task automatic core_reset();
    @(negedge clk);
    #($urandom_range(0, 2 * HALF - 2));
    rst_n = 1'b0;
    port_expected_open = 1'b0;
    #1;
    if (shot_ready !== 1'b0) begin
      $display("ERROR shot_ready not forced low by the reset pin");
      errors++;
    end
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      if (shot_valid && shot_ready) begin
        $display("ERROR shot taken in reset");
        errors++;
      end
    end
    #($urandom_range(0, 2 * HALF - 2));
    rst_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  string directory;
  string test;
  string only;

  initial begin
    int cases;
    int file;
    string name;
    bit aborted;
    longint released;

    if (!$value$plusargs("cases=%s", directory))
      directory = "build/units_intake/cases";
    if (!$value$plusargs("test=%s", test))
      test = "cases";
    if (!$value$plusargs("only=%s", only))
      only = "";
    $readmemh({directory, "/cases.hex"}, header);
    $readmemh({directory, "/shots.hex"}, shots);
    $readmemh({directory, "/map.hex"}, expected);
    file = $fopen({directory, "/names.txt"}, "r");
    while ($fscanf(file, "%s", name) == 1)
      names.push_back(name);
    $fclose(file);
    cases = names.size();

    #(3 * HALF);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;

    if (test == "cases") begin
      for (int index = 0; index < cases; index++) begin
        if (only == "" || only == names[index])
          run_case(index, 0, aborted);
      end
    end

    // reset in mid-frame, then a frame that starts in the first cycle it can
    if (test == "reset") begin
      for (int round = 0; round < 6; round++) begin
        int victim;
        int index;
        victim = $urandom_range(0, cases - 1);
        index = $urandom_range(0, cases - 1);
        fork
          run_case(victim, $urandom_range(1, 400), aborted);
        join
        core_reset();
        checking = 1'b0;
        released = cycle;
        wait (clear_done === 1'b1);
        if (round == 0)
          $display("FIGURE intake_clear_cycles %0d", cycle - released);
        run_case(index, 0, aborted);
      end
    end

    cycles(4);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
