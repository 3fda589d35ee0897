// Scan shift through every chain of a level's placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = 520;
  localparam int TAIL = 128;
  localparam int CYCLES = MAX_LENGTH + TAIL;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // design under test, every other input held
`ifdef LEVEL_FEC
  fec dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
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

  bit stream_in [CHAINS][CYCLES];
  logic stream_out [CHAINS][CYCLES];
  int expected_length [CHAINS];
  int expected_inversion [CHAINS];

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

  initial begin
    int failed;
    int length;
    int inversion;
    int toggles;
    int unknown;
    read_expectation();
    make_streams();

    // shift, 10 ns a cycle: scan_in changes at the start, scan_out is sampled
    // a nanosecond before the rising edge of clk, and ring_clk rises 2 ns after
    // clk, so that the domains never share an edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_in[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
      end
      #1 clk = 1'b1;
      #2 ring_clk = 1'b1;
      #1 clk = 1'b0;
      #2 ring_clk = 1'b0;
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
    $finish;
  end

endmodule
