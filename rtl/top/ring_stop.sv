// The block's stop on the register ring. Every beat is registered on entry and leaves
// from the output register on the next edge: a request addressed to the window
// 0x1000-0x1FFF leaves as its answer from ring_regs, every other beat unchanged.
// Both registers are cleared by the ring reset, so nothing is passed on while it is low.
module ring_stop
  import fec_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset_n,

  // ring ports
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // start and configuration toward ring_cdc
  output logic                 ring_start_request,
  output logic                 ring_start_tag,
  output logic [1:0]           ring_config_tiles_minus_one,
  output logic [5:0]           ring_config_density_shift,
  output logic [15:0]          ring_config_initial_dose,
  output logic [15:0]          ring_config_target,
  output logic [15:0]          ring_config_gain,
  output logic [15:0]          ring_config_threshold,
  output logic [7:0]           ring_config_iteration_limit,
  input  logic                 ring_start_pending,

  // kernel writes toward ring_cdc
  output logic                 ring_kernel_request,
  output logic [9:0]           ring_kernel_address,
  output logic [31:0]          ring_kernel_data,
  input  logic                 ring_kernel_pending,

  // core state from ring_cdc
  input  logic                 ring_core_in_reset,
  input  logic                 ring_status_known,
  input  logic                 ring_status_tag,
  input  logic                 ring_status_busy,
  input  logic                 ring_status_converged,
  input  logic [7:0]           ring_status_iterations,
  input  logic [15:0]          ring_status_last_change,
  input  logic [15:0]          ring_status_dropped,
  input  logic [15:0]          ring_status_clamped,
  input  logic                 ring_status_reserved
);

  logic                 in_valid_q;
  logic [RING_BITS-1:0] in_data_q;
  logic                 access;
  logic [31:0]          answer_data;

  // beat fields
  logic [31:0] in_payload;
  logic [15:0] in_address;
  logic        in_response;
  logic        in_write;

  assign in_payload = in_data_q[31:0];
  assign in_address = in_data_q[47:32];
  assign in_response = in_data_q[48];
  assign in_write = in_data_q[49];

  // entry register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // requests in the window 0x1000-0x1FFF
  assign access = in_valid_q && !in_response && in_address[15:12] == 4'h1;

  ring_regs u_regs (
    .ring_clk                    (ring_clk),
    .ring_reset_n                (ring_reset_n),
    .access                      (access),
    .access_write                (in_write),
    .access_address              (in_address[11:0]),
    .access_data                 (in_payload),
    .answer_data                 (answer_data),
    .ring_start_request          (ring_start_request),
    .ring_start_tag              (ring_start_tag),
    .ring_config_tiles_minus_one (ring_config_tiles_minus_one),
    .ring_config_density_shift   (ring_config_density_shift),
    .ring_config_initial_dose    (ring_config_initial_dose),
    .ring_config_target          (ring_config_target),
    .ring_config_gain            (ring_config_gain),
    .ring_config_threshold       (ring_config_threshold),
    .ring_config_iteration_limit (ring_config_iteration_limit),
    .ring_start_pending          (ring_start_pending),
    .ring_kernel_request         (ring_kernel_request),
    .ring_kernel_address         (ring_kernel_address),
    .ring_kernel_data            (ring_kernel_data),
    .ring_kernel_pending         (ring_kernel_pending),
    .ring_core_in_reset          (ring_core_in_reset),
    .ring_status_known           (ring_status_known),
    .ring_status_tag             (ring_status_tag),
    .ring_status_busy            (ring_status_busy),
    .ring_status_converged       (ring_status_converged),
    .ring_status_iterations      (ring_status_iterations),
    .ring_status_last_change     (ring_status_last_change),
    .ring_status_dropped         (ring_status_dropped),
    .ring_status_clamped         (ring_status_clamped),
    .ring_status_reserved        (ring_status_reserved)
  );

  // exit register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= in_valid_q;
  end

  always_ff @(posedge ring_clk) begin
    if (access)
      ring_out_data <= {in_write, 1'b1, in_address, answer_data};
    else
      ring_out_data <= in_data_q;
  end

endmodule
