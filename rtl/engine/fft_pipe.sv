// Two-lane 64-point pipe, forward or inverse. A transform enters as pairs
// (v[t], v[t+32]) in slot times t = 0 to 31 and leaves PIPE_LATENCY cycles later as
// (V[f], V[f+32]) with f = bitrev5(t); the six stages share one slot phase.
module fft_pipe #(
  parameter int READ_LATENCY = 4
) (
  input  logic        clk,
  input  logic [4:0]  phase,
  input  logic        inverse,
  input  logic [31:0] upper_in,
  input  logic [31:0] lower_in,
  output logic [31:0] upper_out,
  output logic [31:0] lower_out
);

  localparam int STAGES = 6;

  function automatic int stage_latency(input int stage);
    int latency;
    int span;
    int product_latency;
    latency = READ_LATENCY;
    for (int s = 0; s < stage; s++) begin
      span = 16 >> s;
      product_latency = (s < 4) ? 3 : ((s == 4) ? 1 : 0);
      latency += 1 + ((product_latency > span) ? product_latency - span : 0) + span;
    end
    return latency;
  endfunction

  logic [STAGES:0][31:0] upper;
  logic [STAGES:0][31:0] lower;

  assign upper[0] = upper_in;
  assign lower[0] = lower_in;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    fft_stage #(
      .STAGE   (s),
      .LATENCY (stage_latency(s))
    ) u_stage (
      .clk       (clk),
      .phase     (phase),
      .inverse   (inverse),
      .upper_in  (upper[s]),
      .lower_in  (lower[s]),
      .upper_out (upper[s+1]),
      .lower_out (lower[s+1])
    );
  end

  assign upper_out = upper[STAGES];
  assign lower_out = lower[STAGES];

endmodule
