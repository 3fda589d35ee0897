// Ring side of the crossings between ring_clk and clk. Start and kernel writes are sent
// by four-phase request/acknowledge with their data held in shadow registers until the
// next request, and a free-running request copies the core's status snapshot every six
// ring cycles. A core seen in reset withdraws both requests and clears the captured status.
// Requests rise three edges after their answer, when a ring reset that hid the answer has
// reached these flops.
module ring_cdc_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  // from ring_regs
  input  logic        ring_start_request,
  input  logic        ring_start_tag,
  input  logic [1:0]  ring_config_tiles_minus_one,
  input  logic [5:0]  ring_config_density_shift,
  input  logic [15:0] ring_config_initial_dose,
  input  logic [15:0] ring_config_target,
  input  logic [15:0] ring_config_gain,
  input  logic [15:0] ring_config_threshold,
  input  logic [7:0]  ring_config_iteration_limit,
  output logic        ring_start_pending,
  input  logic        ring_kernel_request,
  input  logic [9:0]  ring_kernel_address,
  input  logic [31:0] ring_kernel_data,
  output logic        ring_kernel_pending,

  // to ring_regs
  output logic        ring_core_in_reset,
  output logic        ring_status_known,
  output logic        ring_status_tag,
  output logic        ring_status_busy,
  output logic        ring_status_converged,
  output logic [7:0]  ring_status_iterations,
  output logic [15:0] ring_status_last_change,
  output logic [15:0] ring_status_dropped,
  output logic [15:0] ring_status_clamped,
  output logic        ring_status_reserved,

  // crossing, start
  output logic        start_request,
  input  logic        start_acknowledge,
  output logic        shadow_tag,
  output logic [1:0]  shadow_tiles_minus_one,
  output logic [5:0]  shadow_density_shift,
  output logic [15:0] shadow_initial_dose,
  output logic [15:0] shadow_target,
  output logic [15:0] shadow_gain,
  output logic [15:0] shadow_threshold,
  output logic [7:0]  shadow_iteration_limit,

  // crossing, kernel
  output logic        kernel_request,
  input  logic        kernel_acknowledge,
  output logic [9:0]  shadow_kernel_address,
  output logic [31:0] shadow_kernel_data,

  // crossing, status
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic        snapshot_tag,
  input  logic        snapshot_busy,
  input  logic        snapshot_converged,
  input  logic [7:0]  snapshot_iterations,
  input  logic [15:0] snapshot_last_change,
  input  logic [15:0] snapshot_dropped,
  input  logic [15:0] snapshot_clamped,
  input  logic        snapshot_reserved,

  // crossing, reset state
  output logic        ring_in_reset,
  input  logic        core_in_reset
);

  logic start_seen;
  logic kernel_seen;
  logic [2:0] start_delay;
  logic [2:0] kernel_delay;
  logic status_seen;
  logic capture;

  // synchronizers
  sync_bit u_start_sync (
    .clk      (ring_clk),
    .data_in  (start_acknowledge),
    .data_out (start_seen)
  );

  sync_bit u_kernel_sync (
    .clk      (ring_clk),
    .data_in  (kernel_acknowledge),
    .data_out (kernel_seen)
  );

  sync_bit u_status_sync (
    .clk      (ring_clk),
    .data_in  (status_acknowledge),
    .data_out (status_seen)
  );

  sync_bit u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_in_reset),
    .data_out (ring_core_in_reset)
  );

  // own reset state for the core
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      ring_in_reset <= 1'b1;
    else
      ring_in_reset <= 1'b0;
  end

  // The reset pin hides ring_out_valid at once, but its synchronized reset reaches this
  // logic up to three edges later, so a request waits that long before it may cross.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || ring_core_in_reset) begin
      start_delay <= 3'd0;
      kernel_delay <= 3'd0;
    end
    else begin
      start_delay <= {start_delay[1:0], ring_start_request};
      kernel_delay <= {kernel_delay[1:0], ring_kernel_request};
    end
  end

  // start request
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || ring_core_in_reset)
      start_request <= 1'b0;
    else if (start_delay[2])
      start_request <= 1'b1;
    else if (start_seen)
      start_request <= 1'b0;
  end

  assign ring_start_pending = start_delay != 3'd0 || start_request || start_seen;

  // The shadows have no reset: a ring reset drops the request but must not change data
  // that the core may be copying on a request it saw just before.
  always_ff @(posedge ring_clk) begin
    if (ring_start_request) begin
      shadow_tag <= ring_start_tag;
      shadow_tiles_minus_one <= ring_config_tiles_minus_one;
      shadow_density_shift <= ring_config_density_shift;
      shadow_initial_dose <= ring_config_initial_dose;
      shadow_target <= ring_config_target;
      shadow_gain <= ring_config_gain;
      shadow_threshold <= ring_config_threshold;
      shadow_iteration_limit <= ring_config_iteration_limit;
    end
  end

  // Kernel request. The core acknowledges after the second coefficient, when it no longer
  // needs the shadow, so the next write may take the shadow at once and its request waits
  // for the acknowledge to fall.
  logic kernel_queued;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || ring_core_in_reset)
      kernel_queued <= 1'b0;
    else if (kernel_delay[2] && kernel_seen)
      kernel_queued <= 1'b1;
    else if (!kernel_seen)
      kernel_queued <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || ring_core_in_reset)
      kernel_request <= 1'b0;
    else if ((kernel_delay[2] || kernel_queued) && !kernel_seen)
      kernel_request <= 1'b1;
    else if (kernel_seen)
      kernel_request <= 1'b0;
  end

  assign ring_kernel_pending = kernel_delay != 3'd0 || kernel_queued || (kernel_request && !kernel_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_kernel_request) begin
      shadow_kernel_address <= ring_kernel_address;
      shadow_kernel_data <= ring_kernel_data;
    end
  end

  // status request, raised again as soon as the last acknowledge has fallen
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || ring_core_in_reset)
      status_request <= 1'b0;
    else if (status_request && status_seen)
      status_request <= 1'b0;
    else if (!status_request && !status_seen)
      status_request <= 1'b1;
  end

  assign capture = status_request && status_seen;

  // captured status
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_status_known <= 1'b0;
    end
    else if (ring_core_in_reset || capture) begin
      ring_status_known <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || ring_core_in_reset) begin
      ring_status_tag <= 1'b0;
      ring_status_busy <= 1'b0;
      ring_status_converged <= 1'b0;
      ring_status_iterations <= 8'd0;
      ring_status_last_change <= 16'd0;
      ring_status_dropped <= 16'd0;
      ring_status_clamped <= 16'd0;
      ring_status_reserved <= 1'b0;
    end
    else if (capture) begin
      ring_status_tag <= snapshot_tag;
      ring_status_busy <= snapshot_busy;
      ring_status_converged <= snapshot_converged;
      ring_status_iterations <= snapshot_iterations;
      ring_status_last_change <= snapshot_last_change;
      ring_status_dropped <= snapshot_dropped;
      ring_status_clamped <= snapshot_clamped;
      ring_status_reserved <= snapshot_reserved;
    end
  end

endmodule
