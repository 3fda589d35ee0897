// Scan shift and capture through every chain of a level's placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int FLOPS = `SCAN_FLOPS;
  localparam int MAX_LENGTH = 520;
  localparam int TAIL = 128;
  localparam int CYCLES = MAX_LENGTH + TAIL;

  // Capture protocol. The layout's constraints give every path from scan_en
  // 13 core cycles and the core chains' scan_out 7 after a capture edge; the
  // monitor below holds the bench to both.
  localparam real CORE_PERIOD = 0.7407;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real SETTLE_MIN = 13 * CORE_PERIOD;
  localparam real STROBE_MIN = 7 * CORE_PERIOD;
  localparam int CAPTURE_PULSES = 2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // design under test, every other input held
`ifdef LEVEL_FEC
  fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .shot_valid    (1'b0),
    .shot_ready    (),
    .shot_data     (64'd0),
    .dose_valid    (),
    .dose_ready    (1'b0),
    .dose_data     (),
    .ring_in_valid (1'b0),
    .ring_in_data  (50'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  tile_engine dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (scan_en),
    .tile_start   (1'b0),
    .kernel_valid (1'b0),
    .kernel_index (11'd0),
    .kernel_value (16'd0),
    .pixel_valid  (1'b0),
    .pixel_data   (64'd0),
    .pixel_hold   (),
    .out_hold     (1'b0),
    .out_valid    (),
    .out_data     (),
    .out_pair     (),
    .out_row      (),
    .idle         (),
    .tile_done    (),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // D, CLK and QN of every traced flop, in the order of the capture list
  scan_capture_pins pins ();

  bit stream_in [CHAINS][CYCLES];
  logic stream_out [CHAINS][CYCLES];
  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  string flop_name [CHAINS][MAX_LENGTH];
  bit flop_polarity [CHAINS][MAX_LENGTH];
  int flop_index [CHAINS][MAX_LENGTH];
  int traced_length [CHAINS];
  int listed = 0;
  logic state [FLOPS];
  logic d_ahead [FLOPS];
  logic clock_ahead [FLOPS];
  int clocked = 0;
  logic captured_out [CHAINS][MAX_LENGTH];

  // expectation from the stitch record: one line a chain, "index length inversion"
  task automatic read_expectation();
    string path;
    int file;
    int index;
    int length;
    int inversion;
    if (!$value$plusargs("expected=%s", path)) begin
      $display("SCAN_SHIFT FAIL no +expected file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
    end
    while ($fscanf(file, "%d %d %d\n", index, length, inversion) == 3) begin
      expected_length[index] = length;
      expected_inversion[index] = inversion;
    end
    $fclose(file);
  endtask

  // every traced flop: "chain position polarity name", polarity being the
  // inversions from the flop's output to its scan_out
  task automatic read_capture_list();
    string path;
    string name;
    int file;
    int chain;
    int position;
    int polarity;
    if (!$value$plusargs("capture=%s", path)) begin
      $display("SCAN_CAPTURE FAIL no +capture file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN_CAPTURE FAIL cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      traced_length[index] = 0;
    end
    while ($fscanf(file, "%d %d %d %s\n", chain, position, polarity, name) == 4) begin
      if (chain >= CHAINS || position != traced_length[chain]) begin
        $display("SCAN_CAPTURE FAIL capture list out of order at chain %0d position %0d", chain, position);
        $finish;
      end
      if (position < MAX_LENGTH) begin
        flop_name[chain][position] = name;
        flop_polarity[chain][position] = polarity[0];
        flop_index[chain][position] = listed;
      end
      traced_length[chain]++;
      listed++;
    end
    if (listed > FLOPS) begin
      $display("SCAN_CAPTURE FAIL %0d flops listed, %0d read", listed, FLOPS);
      $finish;
    end
    $fclose(file);
  endtask

  // xorshift streams, seeded apart so that crossed chains cannot match
  task automatic make_streams();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream_in[chain][cycle] = state[31];
      end
    end
  endtask

  // The chain's output just before edge t holds the bit that went in at cycle
  // t - length, so we search for the one delay that fits every later cycle.
  // The scan flop has only QN, so a chain of odd length comes out inverted.
  task automatic measure(input int chain, output int length, output int inversion);
    logic polarity;
    bit fits;
    length = -1;
    inversion = -1;
    for (int delay = 0; delay <= MAX_LENGTH && length < 0; delay++) begin
      polarity = stream_out[chain][delay] ^ stream_in[chain][0];
      if ($isunknown(polarity)) begin
        continue;
      end
      fits = 1'b1;
      for (int cycle = delay; cycle < CYCLES && fits; cycle++) begin
        if (stream_out[chain][cycle] !== (stream_in[chain][cycle - delay] ^ polarity)) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        length = delay;
        inversion = polarity;
      end
    end
  endtask

  // protocol monitor: every change of scan_en must come at least 13 core
  // periods ahead of the next active edge of either clock, and every strobe
  // of the core chains' scan_out at least 7 after the last clk edge
  string protocol_fault = "";
  int protocol_errors = 0;
  realtime scan_en_changed = 0;
  bit scan_en_moved_clk = 1'b0;
  bit scan_en_moved_ring = 1'b0;
  realtime last_clk_edge = -1;

  task automatic protocol_fail(string rule, string message);
    protocol_errors++;
    $display("SCAN protocol %s FAIL: %s (at %0.3f ns)", rule, message, $realtime);
    $error("scan protocol: %s", rule);
  endtask

  always @(scan_en) begin
    scan_en_changed = $realtime;
    scan_en_moved_clk = 1'b1;
    scan_en_moved_ring = 1'b1;
  end

  always @(posedge clk) begin
    if (scan_en_moved_clk && $realtime - scan_en_changed < SETTLE_MIN) begin
      protocol_fail("settle", $sformatf("scan_en changed %0.3f ns ahead of a clk edge, at least %0.3f", $realtime - scan_en_changed, SETTLE_MIN));
    end
    scan_en_moved_clk = 1'b0;
    last_clk_edge = $realtime;
  end

  always @(posedge ring_clk) begin
    if (scan_en_moved_ring && $realtime - scan_en_changed < SETTLE_MIN) begin
      protocol_fail("settle", $sformatf("scan_en changed %0.3f ns ahead of a ring_clk edge, at least %0.3f", $realtime - scan_en_changed, SETTLE_MIN));
    end
    scan_en_moved_ring = 1'b0;
  end

  task automatic strobe(output logic values [CHAINS]);
    if (last_clk_edge >= 0 && $realtime - last_clk_edge < STROBE_MIN) begin
      protocol_fail("strobe", $sformatf("scan_out strobed %0.3f ns after a clk edge, at least %0.3f", $realtime - last_clk_edge, STROBE_MIN));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      values[chain] = scan_out[chain];
    end
  endtask

  // One shift cycle, 10 ns unless the edge comes later: scan_in changes at
  // the start, scan_out is strobed a nanosecond before the rising edge of clk
  // unless a strobe time is given, and ring_clk rises 2 ns after clk, so that
  // the domains never share an edge.
  task automatic shift_cycle(input bit in_bits [CHAINS], output logic out_bits [CHAINS], input realtime edge_delay = 5,
                             input realtime strobe_at = -1);
    realtime start;
    start = $realtime;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = in_bits[chain];
    end
    if (strobe_at >= 0) begin
      #(strobe_at - start);
    end
    else begin
      #(edge_delay - 1);
    end
    strobe(out_bits);
    #(start + edge_delay - $realtime) clk = 1'b1;
    #2 ring_clk = 1'b1;
    #1 clk = 1'b0;
    #2 ring_clk = 1'b0;
  endtask

  // Capture in mission mode: scan_en falls and settles, the core clock gives
  // its pulses at the core period, and scan_en rises and settles again before
  // the first shift edge. The ring domain gets no capture edge. Returns the
  // time of the last capture edge.
  //
  // The next state of each flop is D just ahead of an edge at which its own
  // clock pin rose, so gated flops keep their shifted state. Pins are read
  // around the edge to avoid a race with the zero-delay cells.
  task automatic capture(input realtime settle, output realtime last_edge);
    realtime first_edge;
    bit rose [FLOPS];
    #1 scan_en = 1'b0;
    pins.read();
    for (int flop = 0; flop < listed; flop++) begin
      state[flop] = ~pins.qn[flop];
      rose[flop] = 1'b0;
    end
    first_edge = $realtime + settle;
    for (int pulse = 0; pulse < CAPTURE_PULSES; pulse++) begin
      last_edge = first_edge + pulse * CORE_PERIOD;
      #(last_edge - 0.1 - $realtime);
      pins.read();
      d_ahead = pins.d;
      clock_ahead = pins.clock;
      #(last_edge - $realtime) clk = 1'b1;
      #0.1;
      pins.read();
      for (int flop = 0; flop < listed; flop++) begin
        if (clock_ahead[flop] === 1'b0 && pins.clock[flop] === 1'b1) begin
          state[flop] = d_ahead[flop];
          rose[flop] = 1'b1;
        end
        else if (clock_ahead[flop] !== 1'b0 || pins.clock[flop] !== 1'b0) begin
          state[flop] = 1'bx;
        end
      end
      #(last_edge + CORE_PERIOD / 2 - $realtime) clk = 1'b0;
    end
    #(last_edge + 1 - $realtime) scan_en = 1'b1;
    for (int flop = 0; flop < listed; flop++) begin
      clocked += rose[flop];
    end
  endtask

  // The captured state comes out of each chain from its last flop on, so
  // strobe k shows flop length - 1 - k through that flop's polarity.
  task automatic judge_capture(output int failed);
    int compared;
    int unknown;
    int mismatched;
    int total_compared;
    int total_unknown;
    int total_mismatched;
    int length;
    logic expected;
    string first;
    failed = 0;
    total_compared = 0;
    total_unknown = 0;
    total_mismatched = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      unknown = 0;
      mismatched = 0;
      first = "";
      length = traced_length[chain];
      if (length > MAX_LENGTH) begin
        failed++;
        $display("SCAN capture chain %0d compared 0 unknown 0 mismatched 0 FAIL, %0d traced flops, more than %0d",
                 chain, length, MAX_LENGTH);
        continue;
      end
      for (int k = 0; k < length; k++) begin
        int position;
        position = length - 1 - k;
        expected = state[flop_index[chain][position]] ^ flop_polarity[chain][position];
        if ($isunknown(expected)) begin
          unknown++;
        end
        else begin
          compared++;
          if (captured_out[chain][k] !== expected) begin
            mismatched++;
            if (first == "") first = $sformatf(", first at %s (%b for %b)", flop_name[chain][position], captured_out[chain][k], expected);
          end
        end
      end
      if (length == 0 || length != expected_length[chain] || mismatched > 0 || compared == 0) begin
        failed++;
        $display("SCAN capture chain %0d compared %0d unknown %0d mismatched %0d FAIL, %0d traced flops, %0d expected%s",
                 chain, compared, unknown, mismatched, length, expected_length[chain], first);
      end
      else begin
        $display("SCAN capture chain %0d compared %0d unknown %0d mismatched 0 PASS", chain, compared, unknown);
      end
      total_compared += compared;
      total_unknown += unknown;
      total_mismatched += mismatched;
    end
    $display("SCAN_CAPTURE %s %0d of %0d chains failed, %0d flops compared, %0d unknown, %0d mismatched, %0d clocked in the capture",
             failed ? "FAIL" : "PASS", failed, CHAINS, total_compared, total_unknown, total_mismatched, clocked);
  endtask

  initial begin
    int failed;
    int capture_failed;
    int length;
    int inversion;
    int toggles;
    int unknown;
    int longest;
    realtime settle;
    realtime last_capture_edge;
    realtime first_strobe;
    bit in_bits [CHAINS];
    logic out_bits [CHAINS];
    read_expectation();
    read_capture_list();
    make_streams();
    void'($value$plusargs("protocol_fault=%s", protocol_fault));

    // the bad protocol runs break one rule each
    settle = SHIFT_PERIOD;
    if (protocol_fault == "settle") begin
      settle = 9.0;
    end
    else if (protocol_fault != "" && protocol_fault != "strobe") begin
      $display("SCAN_SHIFT FAIL unknown protocol fault %s", protocol_fault);
      $finish;
    end

    // Both resets are pulsed in the first cycles, so that the synchronizers,
    // the only flops off the chains, are known by the capture.
    fork
      begin
        #25 rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join_none

    // shift with scan_en held at 1
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        in_bits[chain] = stream_in[chain][cycle];
      end
      shift_cycle(in_bits, out_bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = out_bits[chain];
      end
    end

    // capture, then shift the captured state out, the first shift edge a
    // settle time after scan_en rises
    capture(settle, last_capture_edge);
    first_strobe = (protocol_fault == "strobe") ? last_capture_edge + 5.0 : -1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      in_bits[chain] = 1'b0;
      if (traced_length[chain] > longest) longest = traced_length[chain];
    end
    if (longest > MAX_LENGTH) begin
      longest = MAX_LENGTH;
    end
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_cycle(in_bits, out_bits, cycle == 0 ? settle : 5, cycle == 0 ? first_strobe : -1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured_out[chain][cycle] = out_bits[chain];
      end
    end

    // verdict by chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, inversion);
      toggles = 0;
      unknown = $isunknown(stream_out[chain][0]);
      for (int cycle = 1; cycle < CYCLES; cycle++) begin
        if (!$isunknown(stream_out[chain][cycle - 1]) && stream_out[chain][cycle] === ~stream_out[chain][cycle - 1]) begin
          toggles++;
        end
        if ($isunknown(stream_out[chain][cycle])) begin
          unknown++;
        end
      end
      if (expected_length[chain] < 0) begin
        $display("SCAN chain %0d expected -1 seen %0d inverted %0d FAIL, not in the expectation", chain, length, inversion);
        failed++;
      end
      else if (length < 0) begin
        $display("SCAN chain %0d expected %0d seen -1 inverted -1 FAIL, no delay fits, %0d toggles",
                 chain, expected_length[chain], toggles);
        failed++;
      end
      else if (length != expected_length[chain] || inversion != expected_inversion[chain] || toggles == 0) begin
        $display("SCAN chain %0d expected %0d seen %0d inverted %0d FAIL, inversion %0d expected, %0d toggles",
                 chain, expected_length[chain], length, inversion, expected_inversion[chain], toggles);
        failed++;
      end
      else begin
        $display("SCAN chain %0d expected %0d seen %0d inverted %0d PASS, %0d unknown cycles, %0d toggles",
                 chain, expected_length[chain], length, inversion, unknown, toggles);
      end
    end
    $display("SCAN_SHIFT %s %0d of %0d chains failed, %0d cycles", failed ? "FAIL" : "PASS", failed, CHAINS, CYCLES);
    judge_capture(capture_failed);
    $display("SCAN_PROTOCOL %s %0d findings", protocol_errors ? "FAIL" : "PASS", protocol_errors);
    $finish;
  end

endmodule
