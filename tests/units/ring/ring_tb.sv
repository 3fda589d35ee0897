// Unit bench of ring_stop and ring_cdc against a small stand-in for the core
`timescale 1ps/1ps

module ring_tb;
  import fec_pkg::*;

  localparam int CORE_HALF = 370;
  localparam int RING_HALF = 5000;
  localparam int CORE_RESET_PS = 64 * 2 * CORE_HALF;
  localparam int RING_RESET_PS = 8 * 2 * RING_HALF;
  localparam int CLEAR_CYCLES = 400;

  localparam logic [31:0] DONE = 0;
  localparam logic [31:0] RETRY = 1;
  localparam logic [31:0] REFUSED = 2;

  typedef struct {
    bit          valid;
    logic [49:0] data;
  } beat_t;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // +core_half_ps slows the core clock, so that acknowledges fall late
  int core_half = CORE_HALF;

  initial begin
    if (!$value$plusargs("core_half_ps=%d", core_half))
      core_half = CORE_HALF;
  end

  always #(core_half) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  logic core_async_n;
  logic core_reset_n;
  logic ring_async_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .async_reset_n (core_async_n),
    .sync_reset_n  (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk           (ring_clk),
    .reset_n       (ring_rst_n),
    .async_reset_n (ring_async_n),
    .sync_reset_n  (ring_reset_n)
  );

  // ring ports
  logic                 ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic                 ring_out_valid_q;
  logic                 ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;

  assign ring_out_valid = ring_out_valid_q && ring_async_n;

  // link between the stop and the crossing
  logic        ring_start_request;
  logic        ring_start_tag;
  logic [1:0]  ring_config_tiles_minus_one;
  logic [5:0]  ring_config_density_shift;
  logic [15:0] ring_config_initial_dose;
  logic [15:0] ring_config_target;
  logic [15:0] ring_config_gain;
  logic [15:0] ring_config_threshold;
  logic [7:0]  ring_config_iteration_limit;
  logic        ring_start_pending;
  logic        ring_kernel_request;
  logic [9:0]  ring_kernel_address;
  logic [31:0] ring_kernel_data;
  logic        ring_kernel_pending;
  logic        ring_core_in_reset;
  logic        ring_status_known;
  logic        ring_status_tag;
  logic        ring_status_busy;
  logic        ring_status_converged;
  logic [7:0]  ring_status_iterations;
  logic [15:0] ring_status_last_change;
  logic [15:0] ring_status_dropped;
  logic [15:0] ring_status_clamped;
  logic        ring_status_reserved;

  // core side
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

  ring_stop dut_stop (
    .ring_out_valid (ring_out_valid_q),
    .*
  );

  ring_cdc dut_cdc (
    .status_reserved (1'b0),
    .*
  );

  int errors = 0;

  // core stand-in: a frame keeps the core busy for frame_cycles core cycles, and its status
  // values name the frame so that the ring's copies can be traced
  int          frame_cycles = 300;
  int          frames_started = 0;
  int          frame_left = 0;
  int          clear_left = 0;
  logic [15:0] frame_number = 0;
  logic [80:0] started_config;
  bit          core_status_hold = 0;

  assign core_idle = frame_left == 0 && clear_left == 0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      frame_left <= 0;
      clear_left <= CLEAR_CYCLES;
      status_busy <= 1'b0;
      status_converged <= 1'b0;
      status_iterations <= 8'd0;
      status_last_change <= 16'd0;
      status_dropped <= 16'd0;
      status_clamped <= 16'd0;
    end
    else begin
      if (clear_left != 0)
        clear_left <= clear_left - 1;
      if (frame_start) begin
        frame_left <= frame_cycles;
        status_converged <= 1'b0;
        status_iterations <= 8'd0;
        status_dropped <= 16'd0;
      end
      else if (frame_left != 0) begin
        frame_left <= frame_left - 1;
        // busy rises late on purpose, so that snapshots fall before it
        if (frame_left == frame_cycles - 150)
          status_busy <= 1'b1;
        if (frame_left == 1) begin
          status_busy <= 1'b0;
          status_converged <= frame_number[0];
          status_iterations <= frame_number[7:0];
          status_last_change <= 16'h1000 + frame_number;
          status_dropped <= 16'h2000 + frame_number;
          status_clamped <= 16'h3000 + frame_number;
        end
      end
    end
  end

  // from a random start, outputs count only once the reset has reached the flops
  bit core_reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n)
      core_reset_acted = 1'b1;
  end

  always @(posedge clk) begin
    if (core_reset_acted && core_reset_n && frame_start) begin
      if (!core_idle) begin
        $display("ERROR frame start while the core was not idle");
        errors++;
      end
      frames_started++;
      frame_number++;
      started_config = {cfg_tiles_minus_one, cfg_density_shift, cfg_initial_dose, cfg_target,
                        cfg_gain, cfg_threshold, cfg_iteration_limit, 1'b0};
    end
  end

  // kernel store stand-in
  logic [15:0] kernel_store [0:1088];
  int          coefficients = 0;
  longint      last_pulse = -100;
  longint      core_cycle = 0;

  always @(posedge clk) begin
    core_cycle++;
    if (core_reset_acted && core_reset_n && kernel_valid) begin
      coefficients++;
      if (kernel_index > 11'd1088) begin
        $display("ERROR kernel index %0d out of range", kernel_index);
        errors++;
      end
      else begin
        kernel_store[kernel_index] = kernel_value;
      end
      if (core_cycle - last_pulse < 8) begin
        $display("ERROR kernel pulses %0d cycles apart", core_cycle - last_pulse);
        errors++;
      end
      last_pulse = core_cycle;
    end
  end

  // longest run of KERNEL_PENDING
  int pending_run = 0;
  int pending_longest = 0;

  always @(posedge ring_clk) begin
    if (ring_kernel_pending) begin
      pending_run++;
      if (pending_run > pending_longest)
        pending_longest = pending_run;
    end
    else begin
      pending_run = 0;
    end
  end

  // ring edge count since the ring reset pin last rose
  int ring_edge = 0;
  bit ring_edge_counting = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edge = 0;
      ring_edge_counting = 1;
    end
    else if (ring_edge_counting) begin
      ring_edge++;
    end
  end

  // ring access
  task automatic burst(input beat_t beats[$], output beat_t outs[$]);
    outs = {};
    fork
      begin
        foreach (beats[i]) begin
          @(negedge ring_clk);
          ring_in_valid <= beats[i].valid;
          ring_in_data <= beats[i].data;
        end
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data <= {$urandom, $urandom};
      end
      begin
        beat_t seen;
        @(negedge ring_clk);
        @(posedge ring_clk);
        for (int i = 0; i < beats.size(); i++) begin
          @(posedge ring_clk);
          #1;
          seen.valid = ring_out_valid;
          seen.data = ring_out_data;
          outs.push_back(seen);
        end
      end
    join
  endtask

  function automatic beat_t request(bit write, logic [15:0] address, logic [31:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.data = {write, 1'b0, address, data};
    return beat;
  endfunction

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] answer);
    beat_t outs[$];
    burst('{request(write, address, data)}, outs);
    if (!outs[0].valid || outs[0].data[49:32] != {write, 1'b1, address}) begin
      $display("ERROR access %0h: answer %b %h", address, outs[0].valid, outs[0].data);
      errors++;
    end
    answer = outs[0].data[31:0];
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] answer;
    access(1'b0, address, 32'd0, answer);
    if (answer !== value) begin
      $display("ERROR %s: read %0h gave %0h, expected %0h", what, address, answer, value);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [31:0] code,
                              input string what);
    logic [31:0] answer;
    access(1'b1, address, data, answer);
    if (answer !== code) begin
      $display("ERROR %s: write %0h gave code %0d, expected %0d", what, address, answer, code);
      errors++;
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] answer);
    access(1'b0, address, 32'd0, answer);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // both resets at their minimum length, released at a random phase
  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RESET_PS + $urandom_range(0, 2 * RING_HALF));
    rst_n = 1'b1;
    #($urandom_range(0, 2 * RING_HALF));
    ring_rst_n = 1'b1;
    ring_cycles(6);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int tries = 0;
    do begin
      read(16'h1010, status);
      tries++;
    end while ((status[0] || status[2] || status[3]) && tries < 200);
    if (tries >= 200) begin
      $display("ERROR %s: still busy, STATUS %0h", what, status);
      errors++;
    end
  endtask

  task automatic wait_core_ready();
    wait (core_idle && core_reset_n);
    ring_cycles(2);
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] answer;
    expect_read(16'h1000, 0, "CONTROL reads 0");
    expect_read(16'h1001, 3, "MAP_SIZE reset");
    expect_read(16'h1002, 0, "DENSITY_SHIFT reset");
    expect_read(16'h1003, 0, "INITIAL_DOSE reset");
    expect_read(16'h1004, 0, "TARGET reset");
    expect_read(16'h1005, 0, "GAIN reset");
    expect_read(16'h1006, 0, "THRESHOLD reset");
    expect_read(16'h1007, 1, "ITERATION_LIMIT reset");
    expect_read(16'h1010, 0, "STATUS reset");
    for (int i = 16'h1011; i <= 16'h1014; i++)
      expect_read(i[15:0], 0, "status counter reset");
    expect_write(16'h1001, 32'hFFFF_FFFE, DONE, "MAP_SIZE write");
    expect_write(16'h1002, 32'hFFFF_FFEA, DONE, "DENSITY_SHIFT write");
    expect_write(16'h1003, 32'hFFFF_1234, DONE, "INITIAL_DOSE write");
    expect_write(16'h1004, 32'h0001_5678, DONE, "TARGET write");
    expect_write(16'h1005, 32'h9ABC, DONE, "GAIN write");
    expect_write(16'h1006, 32'hDEF0, DONE, "THRESHOLD write");
    expect_write(16'h1007, 32'h1FF, DONE, "ITERATION_LIMIT write");
    expect_read(16'h1001, 2, "MAP_SIZE field");
    expect_read(16'h1002, 6'h2A, "DENSITY_SHIFT field");
    expect_read(16'h1003, 16'h1234, "INITIAL_DOSE field");
    expect_read(16'h1004, 16'h5678, "TARGET field");
    expect_read(16'h1005, 16'h9ABC, "GAIN field");
    expect_read(16'h1006, 16'hDEF0, "THRESHOLD field");
    expect_read(16'h1007, 8'hFF, "ITERATION_LIMIT field");
    // read-only, write-only and unused addresses
    expect_write(16'h1010, 32'hFFFF_FFFF, DONE, "STATUS write ignored");
    expect_write(16'h1013, 32'hFFFF_FFFF, DONE, "DROPPED write ignored");
    expect_write(16'h1008, 32'hFFFF_FFFF, DONE, "unused write");
    expect_write(16'h1FFF, 32'hFFFF_FFFF, DONE, "unused write at the window's end");
    expect_write(16'h1000, 32'hFFFF_FFFE, DONE, "START with bit 0 clear");
    expect_read(16'h1010, 0, "STATUS after ignored writes");
    expect_read(16'h1008, 0, "unused read");
    expect_read(16'h13FF, 0, "read below the kernel window");
    expect_read(16'h1400, 0, "KERNEL read");
    expect_read(16'h1621, 0, "read above the kernel window");
    expect_read(16'h1FFF, 0, "read at the window's end");
    ring_cycles(20);
    if (frames_started != 0 || coefficients != 0) begin
      $display("ERROR register test moved the core: %0d frames, %0d coefficients", frames_started, coefficients);
      errors++;
    end
    // a kernel write just above the window changes nothing
    expect_write(16'h1621, 32'h1, DONE, "write above the kernel window");
    ring_cycles(20);
    if (coefficients != 0) begin
      $display("ERROR write at 0x1621 reached the kernel");
      errors++;
    end
    answer = 0;
  endtask

  task automatic test_pass_through();
    beat_t beats[$];
    beat_t outs[$];
    beat_t beat;
    // foreign requests, answers in and out of the window, idles and own requests, back to back
    for (int i = 0; i < 64; i++) begin
      beat.valid = ($urandom_range(0, 3) != 0);
      beat.data = {$urandom, $urandom};
      case (i % 4)
        0: beat.data[47:44] = 4'h0;
        1: beat.data[48] = 1'b1;
        2: beat.data[47:32] = 16'h1000 + 16'($urandom_range(1, 7));
        default: ;
      endcase
      beats.push_back(beat);
    end
    burst(beats, outs);
    foreach (beats[i]) begin
      logic own;
      own = beats[i].data[48] == 1'b0 && beats[i].data[47:44] == 4'h1;
      if (outs[i].valid !== beats[i].valid) begin
        $display("ERROR beat %0d valid %b, expected %b", i, outs[i].valid, beats[i].valid);
        errors++;
      end
      else if (beats[i].valid && !own && outs[i].data !== beats[i].data) begin
        $display("ERROR beat %0d changed on its way: %h to %h", i, beats[i].data, outs[i].data);
        errors++;
      end
      else if (beats[i].valid && own && outs[i].data[49:32] !== {beats[i].data[49], 1'b1, beats[i].data[47:32]}) begin
        $display("ERROR beat %0d answered as %h", i, outs[i].data);
        errors++;
      end
    end
  endtask

  // the ring edge at which the first beat after a ring reset is taken
  task automatic test_first_beat();
    beat_t outs[$];
    beat_t beats[$];
    beat_t beat;
    int first_edge;
    ring_rst_n = 1'b0;
    #1;
    if (ring_out_valid !== 1'b0) begin
      $display("ERROR ring_out_valid not forced low by the ring reset pin");
      errors++;
    end
    #(RING_RESET_PS);
    // release just after a rising edge, so that the next one is edge 1
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    for (int i = 0; i < 10; i++) begin
      beat.valid = 1'b1;
      beat.data = {2'b00, 16'h2000 + 16'(i + 1), 32'h0};
      beats.push_back(beat);
    end
    burst(beats, outs);
    first_edge = 0;
    foreach (outs[i]) begin
      if (outs[i].valid && first_edge == 0)
        first_edge = outs[i].data[35:32];
    end
    $display("FIGURE ring_first_beat_edge %0d", first_edge);
    if (first_edge != 5) begin
      $display("ERROR first beat taken at edge %0d, the interface says 5", first_edge);
      errors++;
    end
    // ring_out_valid stays low through edge 5: the beat taken at edge 5 leaves after edge 6
    foreach (outs[i]) begin
      if (outs[i].valid && outs[i].data[35:32] != i[3:0] + 1) begin
        $display("ERROR beat %0d left as %h", i, outs[i].data);
        errors++;
      end
    end
    ring_cycles(4);
  endtask

  // kernel: back-to-back writes with retries, then refusals while busy and in core reset
  task automatic test_kernel();
    logic [31:0] values [0:544];
    logic [31:0] answer;
    int retries = 0;
    int longest = 0;
    int n;
    beat_t beats[$];
    beat_t outs[$];
    wait_core_ready();
    for (int i = 0; i <= 544; i++)
      values[i] = {$urandom};
    // two kernel writes in consecutive cycles: the second is answered RETRY
    beats = '{request(1'b1, 16'h1400, values[0]), request(1'b1, 16'h1401, values[1])};
    burst(beats, outs);
    if (outs[0].data[31:0] != DONE || outs[1].data[31:0] != RETRY) begin
      $display("ERROR kernel writes back to back answered %0d, %0d", outs[0].data[31:0], outs[1].data[31:0]);
      errors++;
    end
    // a sender that retries every cycle
    n = 1;
    while (n <= 544) begin
      int waited = 0;
      do begin
        access(1'b1, 16'h1400 + 16'(n), values[n], answer);
        if (answer == RETRY) begin
          retries++;
          waited += 2;
        end
        else if (answer != DONE) begin
          $display("ERROR kernel write %0d answered %0d", n, answer);
          errors++;
        end
      end while (answer == RETRY);
      if (waited > longest)
        longest = waited;
      n++;
    end
    wait_idle("after the kernel");
    // a sender that offers a write every cycle, moving on when an answer says DONE
    begin
      int current;
      int first;
      int sent_cycles;
      first = 100;
      current = first;
      sent_cycles = 0;
      for (int i = first; i < first + 60; i++)
        values[i] = {$urandom};
      fork
        begin
          while (current < first + 60) begin
            @(negedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_data <= {2'b10, 16'h1400 + 16'(current), values[current]};
            sent_cycles++;
          end
          @(negedge ring_clk);
          ring_in_valid <= 1'b0;
        end
        begin
          while (current < first + 60) begin
            @(posedge ring_clk);
            #1;
            if (ring_out_valid && ring_out_data[49:48] == 2'b11
                && ring_out_data[47:32] == 16'h1400 + 16'(current) && ring_out_data[31:0] == DONE)
              current++;
          end
        end
      join
      $display("FIGURE kernel_write_every_cycle_ring_cycles %0d", (sent_cycles + 59) / 60);
    end
    wait_idle("after the streamed kernel writes");
    for (int i = 0; i <= 1088; i++) begin
      logic [15:0] expected;
      expected = i[0] ? values[i / 2][31:16] : values[i / 2][15:0];
      if (kernel_store[i] !== expected) begin
        $display("ERROR coefficient %0d is %h, expected %h", i, kernel_store[i], expected);
        errors++;
        break;
      end
    end
    if (coefficients != 1089 + 120) begin
      $display("ERROR %0d coefficient pulses for 605 writes", coefficients);
      errors++;
    end
    $display("FIGURE kernel_pending_ring_cycles %0d", pending_longest);
    $display("FIGURE kernel_load_ring_cycles %0d", (545 + retries) * 2);
    if (pending_longest > 8 && core_half == CORE_HALF) begin
      $display("ERROR KERNEL_PENDING held %0d ring cycles", pending_longest);
      errors++;
    end
    // KERNEL_PENDING reads 1 right after a write
    beats = '{request(1'b1, 16'h1410, 32'h1), request(1'b0, 16'h1010, 32'h0)};
    burst(beats, outs);
    if (outs[1].data[2] !== 1'b1) begin
      $display("ERROR KERNEL_PENDING not set after a kernel write: %h", outs[1].data[31:0]);
      errors++;
    end
    wait_idle("after KERNEL_PENDING");
  endtask

  // start and busy rules
  task automatic test_start();
    logic [31:0] answer;
    logic [80:0] expected;
    int frames_before;
    beat_t beats[$];
    beat_t outs[$];
    wait_core_ready();
    expect_write(16'h1001, 1, DONE, "MAP_SIZE");
    expect_write(16'h1002, 17, DONE, "DENSITY_SHIFT");
    expect_write(16'h1003, 16'h0123, DONE, "INITIAL_DOSE");
    expect_write(16'h1004, 16'h4567, DONE, "TARGET");
    expect_write(16'h1005, 16'h89AB, DONE, "GAIN");
    expect_write(16'h1006, 16'hCDEF, DONE, "THRESHOLD");
    expect_write(16'h1007, 16'h0042, DONE, "ITERATION_LIMIT");
    frames_before = frames_started;
    // START, then a kernel write, a STATUS read, a second START and a configuration write
    beats = '{request(1'b1, 16'h1000, 1), request(1'b1, 16'h1400, 32'h5),
              request(1'b0, 16'h1010, 0), request(1'b1, 16'h1000, 1),
              request(1'b1, 16'h1003, 16'h7777)};
    burst(beats, outs);
    if (outs[0].data[31:0] != DONE) begin
      $display("ERROR START answered %0d", outs[0].data[31:0]);
      errors++;
    end
    if (outs[1].data[31:0] != REFUSED) begin
      $display("ERROR kernel write after START answered %0d", outs[1].data[31:0]);
      errors++;
    end
    if (outs[2].data[1:0] != 2'b01 || outs[2].data[3] != 1'b1) begin
      $display("ERROR STATUS after START reads %h", outs[2].data[31:0]);
      errors++;
    end
    if (outs[3].data[31:0] != REFUSED) begin
      $display("ERROR START while busy answered %0d", outs[3].data[31:0]);
      errors++;
    end
    // the frame runs with the values at the START, and BUSY holds until it has ended
    wait (frames_started == frames_before + 1);
    expected = {2'd1, 6'd17, 16'h0123, 16'h4567, 16'h89AB, 16'hCDEF, 8'h42, 1'b1};
    if (started_config[80:1] !== expected[80:1]) begin
      $display("ERROR frame configuration %h, expected %h", started_config, expected);
      errors++;
    end
    read(16'h1010, answer);
    if (answer[0] != 1'b1 || answer[1] != 1'b0) begin
      $display("ERROR STATUS during the frame reads %h", answer);
      errors++;
    end
    expect_write(16'h1000, 1, REFUSED, "START during the frame");
    expect_write(16'h1401, 1, REFUSED, "kernel write during the frame");
    wait (frame_left == 0);
    wait_idle("end of frame");
    // the status of the ended frame is final
    expect_read(16'h1010, {30'd0, frame_number[0], 1'b0}, "STATUS after the frame");
    expect_read(16'h1011, frame_number[7:0], "ITERATIONS after the frame");
    expect_read(16'h1012, 16'h1000 + frame_number, "LAST_CHANGE after the frame");
    expect_read(16'h1013, 16'h2000 + frame_number, "DROPPED after the frame");
    expect_read(16'h1014, 16'h3000 + frame_number, "CLAMPED after the frame");
    // the configuration write after the START changes the next frame only
    expect_read(16'h1003, 16'h7777, "INITIAL_DOSE after the frame");
    frames_before = frames_started;
    expect_write(16'h1000, 1, DONE, "second START");
    // a converged frame reads CONVERGED 0 again from the new START
    expect_read(16'h1010, 32'h9, "STATUS after the second START");
    wait (frames_started == frames_before + 1);
    if (started_config[72:57] !== 16'h7777) begin
      $display("ERROR second frame took INITIAL_DOSE %h", started_config[72:57]);
      errors++;
    end
    wait (frame_left == 0);
    wait_idle("end of the second frame");
    if (frames_started != frames_before + 1) begin
      $display("ERROR %0d frames for one START", frames_started - frames_before);
      errors++;
    end
  endtask

  // a START that finds the core still clearing is held until the core is idle; meanwhile
  // STATUS shows BUSY and START_PENDING, and a second START is REFUSED because BUSY wins
  task automatic test_start_pending();
    logic [31:0] answer;
    int frames_before;
    wait_core_ready();
    frames_before = frames_started;
    rst_n = 1'b0;
    #(CORE_RESET_PS);
    rst_n = 1'b1;
    do read(16'h1010, answer); while (answer[4]);
    expect_write(16'h1000, 1, DONE, "START while the core clears");
    for (int i = 0; i < 8; i++)
      expect_read(16'h1010, 32'h9, "STATUS with the start pending");
    expect_write(16'h1000, 1, REFUSED, "START with a start pending");
    if (frames_started != frames_before) begin
      $display("ERROR frame started before the core was idle");
      errors++;
    end
    wait (frames_started == frames_before + 1);
    wait (frame_left == 0);
    wait_idle("end of the pending frame");
  endtask

  // core reset alone at every offset of a start handshake and a kernel write
  task automatic test_core_reset();
    logic [31:0] answer;
    int frames_before;
    int offset_ps;
    for (int step = 0; step < 48; step++) begin
      bit kernel;
      int coefficients_before;
      kernel = step[0];
      offset_ps = (step / 2) * 1700 + $urandom_range(0, 700);
      wait_core_ready();
      frames_before = frames_started;
      coefficients_before = coefficients;
      if (kernel)
        access(1'b1, 16'h1400 + 16'(step), 32'hA5A5_0000 + 32'(step), answer);
      else
        access(1'b1, 16'h1000, 1, answer);
      if (answer != DONE) begin
        $display("ERROR step %0d: request answered %0d", step, answer);
        errors++;
      end
      #(offset_ps);
      rst_n = 1'b0;
      #(CORE_RESET_PS);
      rst_n = 1'b1;
      // from here on nothing may start without a new request
      frames_before = frames_started;
      coefficients_before = coefficients;
      ring_cycles(2);
      do read(16'h1010, answer); while (answer[4]);
      if (answer[0] || answer[1] || answer[3]) begin
        $display("ERROR step %0d: STATUS after the core reset reads %h", step, answer);
        errors++;
      end
      wait_core_ready();
      ring_cycles(10);
      if (frames_started != frames_before || coefficients != coefficients_before) begin
        $display("ERROR step %0d: the core acted after its reset without a request", step);
        errors++;
      end
      expect_read(16'h1011, 0, "ITERATIONS after the core reset");
      // a new start works and gives one frame
      expect_write(16'h1000, 1, DONE, "START after the core reset");
      wait (frames_started == frames_before + 1);
      wait (frame_left == 0);
      wait_idle("frame after the core reset");
      if (frames_started != frames_before + 1) begin
        $display("ERROR step %0d: %0d frames for one START", step, frames_started - frames_before);
        errors++;
      end
    end
    // kernel writes and starts are refused while the core is in reset
    rst_n = 1'b0;
    ring_cycles(4);
    expect_write(16'h1400, 1, REFUSED, "kernel write in core reset");
    expect_write(16'h1000, 1, REFUSED, "START in core reset");
    expect_read(16'h1010, 32'h10, "STATUS in core reset");
    rst_n = 1'b1;
  endtask

  // ring reset alone at every offset of a start handshake and a kernel write, and during a frame
  task automatic test_ring_reset();
    logic [31:0] answer;
    int frames_before;
    int offset_ps;
    for (int step = 0; step < 48; step++) begin
      bit kernel;
      int coefficients_before;
      int frames_at_reset;
      kernel = step[0];
      offset_ps = (step / 2) * 1700 + $urandom_range(0, 700);
      wait_core_ready();
      wait_idle("before the ring reset step");
      frames_before = frames_started;
      coefficients_before = coefficients;
      if (kernel)
        access(1'b1, 16'h1400 + 16'(step), 32'h5A5A_0000 + 32'(step), answer);
      else
        access(1'b1, 16'h1000, 1, answer);
      #(offset_ps);
      ring_rst_n = 1'b0;
      #1;
      if (ring_out_valid !== 1'b0) begin
        $display("ERROR ring_out_valid not forced low");
        errors++;
      end
      // the core sees the ring in reset within four ring edges and three core cycles
      ring_cycles(4);
      #(3 * 2 * CORE_HALF);
      frames_at_reset = frames_started;
      #(RING_RESET_PS - 4 * 2 * RING_HALF);
      ring_rst_n = 1'b1;
      ring_cycles(6);
      expect_read(16'h1001, 3, "MAP_SIZE after the ring reset");
      if (frames_started != frames_at_reset) begin
        $display("ERROR step %0d: a frame started after the ring reset was seen", step);
        errors++;
      end
      if (kernel && (coefficients - coefficients_before) % 2 != 0) begin
        $display("ERROR step %0d: half a kernel write", step);
        errors++;
      end
      // a frame that started runs to its end and BUSY shows it
      if (frames_started != frames_before) begin
        read(16'h1010, answer);
        if (frame_left > 20 && !answer[0]) begin
          $display("ERROR step %0d: BUSY 0 while the frame runs", step);
          errors++;
        end
        wait (frame_left == 0);
      end
      wait_idle("after the ring reset");
      if (frames_started > frames_before + 1) begin
        $display("ERROR step %0d: %0d frames", step, frames_started - frames_before);
        errors++;
      end
    end
    // a ring reset while a frame runs: until the first status copy, a START in the first
    // cycle after the reset is answered RETRY and STATUS shows both crossings pending; then
    // BUSY shows the running frame and a START is refused
    wait_core_ready();
    frame_cycles = 3000;
    frames_before = frames_started;
    expect_write(16'h1000, 1, DONE, "START before the ring reset");
    wait (frames_started == frames_before + 1);
    ring_cycles(5);
    ring_rst_n = 1'b0;
    #(RING_RESET_PS);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    begin
      beat_t beats[$];
      beat_t outs[$];
      for (int i = 0; i < 4; i++)
        beats.push_back(request(1'b0, 16'h1010, 0));
      beats.push_back(request(1'b1, 16'h1000, 1));
      beats.push_back(request(1'b0, 16'h1010, 0));
      beats.push_back(request(1'b1, 16'h1400, 1));
      for (int i = 0; i < 6; i++)
        beats.push_back(request(1'b0, 16'h1010, 0));
      beats.push_back(request(1'b1, 16'h1000, 1));
      beats.push_back(request(1'b1, 16'h1400, 1));
      burst(beats, outs);
      if (outs[4].data[31:0] != RETRY || outs[5].data[3:0] != 4'b1100 || outs[6].data[31:0] != RETRY) begin
        $display("ERROR at edges 5 to 7 after a ring reset: START %0d, STATUS %h, kernel write %0d",
                 outs[4].data[31:0], outs[5].data[31:0], outs[6].data[31:0]);
        errors++;
      end
      if (outs[12].data[0] != 1'b1 || outs[13].data[31:0] != REFUSED || outs[14].data[31:0] != REFUSED) begin
        $display("ERROR once the status has crossed: STATUS %h, START %0d, kernel write %0d",
                 outs[12].data[31:0], outs[13].data[31:0], outs[14].data[31:0]);
        errors++;
      end
    end
    wait (frame_left == 0);
    frame_cycles = 300;
    wait_idle("frame across the ring reset");
    if (frames_started != frames_before + 1) begin
      $display("ERROR %0d frames across the ring reset", frames_started - frames_before);
      errors++;
    end

    // the pin falls while the write sits in the entry register: its answer never leaves
    // and it must never act
    for (int step = 0; step < 16; step++) begin
      bit kernel;
      int coefficients_before;
      bit answered;
      kernel = step[0];
      wait_core_ready();
      wait_idle("before a cut-off write");
      frames_before = frames_started;
      coefficients_before = coefficients;
      answered = 1'b0;
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= kernel ? {2'b10, 16'h1400 + 16'(step), 32'hDEAD_0000 + 32'(step)}
                             : {2'b10, 16'h1000, 32'h1};
      @(posedge ring_clk);
      #($urandom_range(1, 2 * RING_HALF - 300));
      ring_rst_n = 1'b0;
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      repeat (8) begin
        @(posedge ring_clk);
        #1;
        if (ring_out_valid)
          answered = 1'b1;
      end
      ring_rst_n = 1'b1;
      ring_cycles(20);
      if (answered) begin
        $display("ERROR step %0d: an answer left during the ring reset", step);
        errors++;
      end
      if (frames_started != frames_before || coefficients != coefficients_before) begin
        $display("ERROR step %0d: a %s cut off by a ring reset acted", step, kernel ? "kernel write" : "START");
        errors++;
      end
      if (frames_started != frames_before)
        wait (frame_left == 0);
    end
  endtask

  // status lag: the core changes a counter at a random time; count the ring edges until the
  // ring's copy has it, so that a read taken at that edge answers with it
  logic [15:0] lag_value = 16'd0;

  task automatic test_status_lag();
    int worst = 0;
    force status_clamped = lag_value;
    for (int trial = 0; trial < 200; trial++) begin
      int lag;
      @(posedge clk);
      #($urandom_range(0, 12 * RING_HALF));
      @(posedge clk);
      #1;
      lag_value = 16'(trial + 100);
      lag = 0;
      do begin
        @(posedge ring_clk);
        #1;
        lag++;
      end while (ring_status_clamped != 16'(trial + 100));
      if (lag > worst)
        worst = lag;
    end
    release status_clamped;
    $display("FIGURE status_lag_ring_cycles %0d", worst);
    if (worst > 9) begin
      $display("ERROR status lag %0d ring cycles", worst);
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #(200_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "all";
    for (int i = 0; i <= 1088; i++)
      kernel_store[i] = 16'hx;
    #(3 * CORE_HALF);
    reset_both();
    if (frames_started != 0 || coefficients != 0) begin
      $display("ERROR the core acted during reset");
      errors++;
    end
    frames_started = 0;
    coefficients = 0;
    if (test == "registers" || test == "all")
      test_registers();
    if (test == "pass" || test == "all")
      test_pass_through();
    if (test == "first" || test == "all")
      test_first_beat();
    if (test == "kernel" || test == "all")
      test_kernel();
    if (test == "start" || test == "all") begin
      test_start();
      test_start_pending();
    end
    if (test == "core_reset" || test == "all")
      test_core_reset();
    if (test == "ring_reset" || test == "all")
      test_ring_reset();
    if (test == "lag" || test == "all")
      test_status_lag();
    ring_cycles(4);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
