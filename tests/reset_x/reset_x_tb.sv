// Four-state check that no handshake output of fec is unknown once its reset has acted
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fec_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b1;
  logic                   shot_valid = 1'b0;
  logic                   shot_ready;
  logic [63:0]            shot_data = '0;
  logic                   dose_valid;
  logic                   dose_ready = 1'b1;
  logic [63:0]            dose_data;
  logic                   ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]   ring_in_data = '0;
  logic                   ring_out_valid;
  logic [RING_BITS-1:0]   ring_out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .shot_valid     (shot_valid),
    .shot_ready     (shot_ready),
    .shot_data      (shot_data),
    .dose_valid     (dose_valid),
    .dose_ready     (dose_ready),
    .dose_data      (dose_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;
  bit checking = 1'b0;
  bit skip_reset = 1'b0;
  int shots_sent = 0;
  int status_answers = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("RESET_X FAIL: %s at %0.3f ns", message, $realtime);
  endtask

  // clocks: 740.7 ps (alternating 370 and 371 ps) and 10 ns
  initial forever begin
    #370ps clk = 1'b1;
    #371ps clk = 1'b0;
  end

  initial begin
    #3.3ns;
    forever begin
      ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
      #5ns;
    end
  end

  // handshake outputs, sampled where the other side would sample them
  always @(negedge clk)
    if (checking) begin
      if ($isunknown(shot_ready))
        fail("shot_ready unknown");
      if ($isunknown(dose_valid))
        fail("dose_valid unknown");
    end

  always @(negedge ring_clk)
    if (checking) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (ring_out_valid && $isunknown(ring_out_data[49:32]))
        fail("ring_out_data header unknown on a valid beat");
      else if (ring_out_valid && ring_out_data[49:48] == 2'b01 && ring_out_data[47:32] == 16'h1010)
        status_answer(ring_out_data[31:0]);
    end

  // STATUS answers: every bit known, and OVERFLOW (bit 5, reserved in the base
  // revision) clear, since no sum has reached full scale since the reset
  task automatic status_answer(logic [31:0] status);
    status_answers++;
    if ($isunknown(status))
      fail($sformatf("STATUS answer %0d unknown: %b", status_answers, status));
    else if (status[5] !== 1'b0)
      fail($sformatf("STATUS answer %0d has OVERFLOW set after reset", status_answers));
  endtask

  task automatic ring_beat(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // shots into a one-tile map, the last with the end bit
  always @(negedge clk) begin
    shot_valid = 1'b0;
    if (shot_ready === 1'b1 && shots_sent < 40) begin
      shot_valid = 1'b1;
      shot_data = {7'b0, shots_sent == 39, 16'd1000, 12'd20, 12'd20, 8'(shots_sent % 44),
                   8'(shots_sent / 4)};
      shots_sent++;
    end
  end

  initial begin
    if ($test$plusargs("skip_reset"))
      skip_reset = 1'b1;

    // both resets at their minimum length: 8 ring cycles cover 64 clk cycles
    #1ns;
    if (!skip_reset) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #1ps;
      if (shot_ready !== 1'b0 || dose_valid !== 1'b0 || ring_out_valid !== 1'b0)
        fail("handshake outputs not low 1 ps after both resets fell");
    end
    repeat (8) @(posedge ring_clk);
    #2.5ns ring_rst_n = 1'b1;
    @(posedge clk);
    #100ps rst_n = 1'b1;
    checking = 1'b1;

    // ring traffic from edge 5, a frame start and its intake
    repeat (5) @(posedge ring_clk);
    ring_beat(1'b0, 16'h1010, 32'h0);
    ring_beat(1'b0, 16'h1001, 32'h0);
    ring_beat(1'b0, 16'h0042, 32'h0);
    repeat (20) @(posedge ring_clk);
    ring_beat(1'b1, 16'h1001, 32'h0);
    ring_beat(1'b1, 16'h1400, 32'h0001_0002);
    ring_beat(1'b1, 16'h1000, 32'h1);
    ring_beat(1'b0, 16'h1010, 32'h0);
    repeat (200) @(posedge ring_clk);

    if (shots_sent == 0)
      fail("shot_ready never rose after the START");
    if (status_answers != 2)
      fail($sformatf("%0d STATUS answers where 2 were read", status_answers));
    if (errors == 0)
      $display("RESET_X PASS: control outputs known after reset, %0d shots taken", shots_sent);
    else
      $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
