// Reset synchronizer. The first pair asserts asynchronously and releases on the
// clock; its output may only force handshake outputs low. The second pair makes
// assertion synchronous too, so every flop behind it enters reset on the same edge.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic async_reset_n,
  output logic sync_reset_n
);

  logic first_n;
  logic second_n;
  logic stage_n;

  // asynchronous assertion, non-scan
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (first_n)
  );

  // the cell has only QN, so the second stage takes the first's complement
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (~first_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (second_n)
  );

  assign async_reset_n = second_n;

  // synchronous assertion
  always_ff @(posedge clk) begin
    stage_n <= second_n;
    sync_reset_n <= stage_n;
  end

endmodule
