// One radix-2 decimation-in-frequency stage of the two-lane pipe. The butterfly
// halves the sum and the difference of the pair, the difference is rotated by the
// stage's twiddle, and a delay commutator then swaps the lanes so that the next
// stage receives pairs half as far apart. Transforms run in aligned 32-cycle slots;
// phase is the slot time at the pipe's read side and LATENCY its distance to here.
module fft_stage #(
  parameter int STAGE = 0,
  parameter int LATENCY = 0
) (
  input  logic        clk,
  input  logic [4:0]  phase,
  input  logic        inverse,
  input  logic [31:0] upper_in,
  input  logic [31:0] lower_in,
  output logic [31:0] upper_out,
  output logic [31:0] lower_out
);

  localparam int SPAN = 16 >> STAGE;
  localparam int PRODUCT_LATENCY = (STAGE < 4) ? 3 : ((STAGE == 4) ? 1 : 0);
  localparam int UPPER_DELAY = (PRODUCT_LATENCY > SPAN) ? PRODUCT_LATENCY - SPAN : 0;
  localparam int LOWER_DELAY = (SPAN > PRODUCT_LATENCY) ? SPAN - PRODUCT_LATENCY : 0;

  logic [4:0]  position;
  logic [16:0] sum_real;
  logic [16:0] sum_imag;
  logic [16:0] difference_real;
  logic [16:0] difference_imag;
  logic [31:0] sum_q;
  logic [31:0] difference_q;
  logic [31:0] product;

  assign position = phase - 5'(LATENCY);

  // butterfly with floor halving
  assign sum_real = {upper_in[15], upper_in[15:0]} + {lower_in[15], lower_in[15:0]};
  assign sum_imag = {upper_in[31], upper_in[31:16]} + {lower_in[31], lower_in[31:16]};
  assign difference_real = {upper_in[15], upper_in[15:0]} - {lower_in[15], lower_in[15:0]};
  assign difference_imag = {upper_in[31], upper_in[31:16]} - {lower_in[31], lower_in[31:16]};

  always_ff @(posedge clk) begin
    sum_q <= {sum_imag[16:1], sum_real[16:1]};
    difference_q <= {difference_imag[16:1], difference_real[16:1]};
  end

  // rotation of the difference
  if (STAGE < 4) begin : g_multiply
    logic [31:0] twiddle;
    logic [31:0] twiddle_q;

    twiddle_rom u_twiddle (
      .index   (5'(position << STAGE)),
      .inverse (inverse),
      .twiddle (twiddle)
    );

    always_ff @(posedge clk) begin
      twiddle_q <= twiddle;
    end

    complex_multiplier u_multiply (
      .clk     (clk),
      .value   (difference_q),
      .twiddle (twiddle_q),
      .product (product)
    );
  end
  else if (STAGE == 4) begin : g_quarter
    // twiddle 0 or 16: identity or a quarter turn, where negating -32768 saturates
    logic        quarter_q;
    logic [31:0] product_q;
    logic [15:0] negated_real;
    logic [15:0] negated_imag;

    always_ff @(posedge clk) begin
      quarter_q <= position[0];
    end

    assign negated_real = (difference_q[15:0] == 16'h8000) ? 16'h7fff : -difference_q[15:0];
    assign negated_imag = (difference_q[31:16] == 16'h8000) ? 16'h7fff : -difference_q[31:16];

    always_ff @(posedge clk) begin
      if (!quarter_q) begin
        product_q <= difference_q;
      end
      else if (inverse) begin
        product_q <= {difference_q[15:0], negated_imag};
      end
      else begin
        product_q <= {negated_real, difference_q[31:16]};
      end
    end

    assign product = product_q;
  end
  else begin : g_identity
    assign product = difference_q;
  end

  // delay commutator
  if (STAGE < 5) begin : g_commutator
    logic [31:0] upper_aligned;
    logic [31:0] lower_aligned;
    logic [4:0]  swap_position;
    logic        swap;

    if (UPPER_DELAY > 0) begin : g_upper_delay
      delay_line #(.WIDTH(32), .DEPTH(UPPER_DELAY)) u_upper (
        .clk      (clk),
        .data_in  (sum_q),
        .data_out (upper_aligned)
      );
    end
    else begin : g_upper_direct
      assign upper_aligned = sum_q;
    end

    if (LOWER_DELAY > 0) begin : g_lower_delay
      delay_line #(.WIDTH(32), .DEPTH(LOWER_DELAY)) u_lower (
        .clk      (clk),
        .data_in  (product),
        .data_out (lower_aligned)
      );
    end
    else begin : g_lower_direct
      assign lower_aligned = product;
    end

    assign swap_position = phase - 5'(LATENCY + 1 + UPPER_DELAY);
    assign swap = swap_position[4-STAGE];

    delay_line #(.WIDTH(32), .DEPTH(SPAN)) u_span (
      .clk      (clk),
      .data_in  (swap ? lower_aligned : upper_aligned),
      .data_out (upper_out)
    );

    assign lower_out = swap ? upper_aligned : lower_aligned;
  end
  else begin : g_last
    assign upper_out = sum_q;
    assign lower_out = product;
  end

endmodule
