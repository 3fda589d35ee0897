// Core side of the crossings between ring_clk and clk. A start request is taken once the
// core is idle and no kernel write is under way: the configuration is copied from the ring's
// shadow, frame_start pulses and the acknowledge rises. A kernel request becomes two
// coefficient pulses at least eight cycles apart, and a status request loads the snapshot.
// Each request must be seen low after reset before it is taken, and none is taken while
// the ring is seen in reset.
module ring_cdc_core (
  input  logic        clk,
  input  logic        core_reset_n,

  // to the core
  output logic        frame_start,
  output logic [1:0]  cfg_tiles_minus_one,
  output logic [5:0]  cfg_density_shift,
  output logic [15:0] cfg_initial_dose,
  output logic [15:0] cfg_target,
  output logic [15:0] cfg_gain,
  output logic [15:0] cfg_threshold,
  output logic [7:0]  cfg_iteration_limit,
  output logic        kernel_valid,
  output logic [10:0] kernel_index,
  output logic [15:0] kernel_value,

  // from the core
  input  logic        core_idle,
  input  logic        status_busy,
  input  logic        status_converged,
  input  logic [7:0]  status_iterations,
  input  logic [15:0] status_last_change,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_clamped,
  input  logic        status_reserved,

  // crossing, start
  input  logic        start_request,
  output logic        start_acknowledge,
  input  logic        shadow_tag,
  input  logic [1:0]  shadow_tiles_minus_one,
  input  logic [5:0]  shadow_density_shift,
  input  logic [15:0] shadow_initial_dose,
  input  logic [15:0] shadow_target,
  input  logic [15:0] shadow_gain,
  input  logic [15:0] shadow_threshold,
  input  logic [7:0]  shadow_iteration_limit,

  // crossing, kernel
  input  logic        kernel_request,
  output logic        kernel_acknowledge,
  input  logic [9:0]  shadow_kernel_address,
  input  logic [31:0] shadow_kernel_data,

  // crossing, status
  input  logic        status_request,
  output logic        status_acknowledge,
  output logic        snapshot_tag,
  output logic        snapshot_busy,
  output logic        snapshot_converged,
  output logic [7:0]  snapshot_iterations,
  output logic [15:0] snapshot_last_change,
  output logic [15:0] snapshot_dropped,
  output logic [15:0] snapshot_clamped,
  output logic        snapshot_reserved,

  // crossing, reset state
  input  logic        ring_in_reset,
  output logic        core_in_reset
);

  // the last kernel write carries index 1088 only
  localparam logic [9:0] KERNEL_LAST_WRITE = 10'd544;

  // kernel write phases
  localparam logic [1:0] KERNEL_IDLE = 2'd0;
  localparam logic [1:0] KERNEL_HIGH = 2'd1;
  localparam logic [1:0] KERNEL_DONE = 2'd2;

  logic        start_seen;
  logic        kernel_seen;
  logic        status_seen;
  logic        ring_reset_seen;
  logic        start_armed;
  logic        kernel_armed;
  logic        status_armed;
  logic        start_take;
  logic        kernel_take;
  logic        status_take;
  logic        frame_tag;
  logic        frame_pending;
  logic [1:0]  kernel_phase;
  logic [2:0]  kernel_gap;
  logic [15:0] kernel_high;
  logic        kernel_ready;
  logic        kernel_issue_high;

  // synchronizers
  sync_bit u_start_sync (
    .clk      (clk),
    .data_in  (start_request),
    .data_out (start_seen)
  );

  sync_bit u_kernel_sync (
    .clk      (clk),
    .data_in  (kernel_request),
    .data_out (kernel_seen)
  );

  sync_bit u_status_sync (
    .clk      (clk),
    .data_in  (status_request),
    .data_out (status_seen)
  );

  sync_bit u_ring_reset_sync (
    .clk      (clk),
    .data_in  (ring_in_reset),
    .data_out (ring_reset_seen)
  );

  // own reset state for the ring
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      core_in_reset <= 1'b1;
    else
      core_in_reset <= 1'b0;
  end

  // start
  assign kernel_ready = (kernel_phase == KERNEL_IDLE || kernel_phase == KERNEL_DONE) && !kernel_take;
  assign start_take = start_armed && start_seen && !ring_reset_seen && core_idle && kernel_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      start_armed <= 1'b0;
    else if (!start_seen)
      start_armed <= 1'b1;
    else if (start_take)
      start_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      start_acknowledge <= 1'b0;
    else if (start_take)
      start_acknowledge <= 1'b1;
    else if (!start_seen)
      start_acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      frame_start <= 1'b0;
    else
      frame_start <= start_take;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frame_tag <= 1'b0;
      cfg_tiles_minus_one <= 2'd3;
      cfg_density_shift <= 6'd0;
      cfg_initial_dose <= 16'd0;
      cfg_target <= 16'd0;
      cfg_gain <= 16'd0;
      cfg_threshold <= 16'd0;
      cfg_iteration_limit <= 8'd1;
    end
    else if (start_take) begin
      frame_tag <= shadow_tag;
      cfg_tiles_minus_one <= shadow_tiles_minus_one;
      cfg_density_shift <= shadow_density_shift;
      cfg_initial_dose <= shadow_initial_dose;
      cfg_target <= shadow_target;
      cfg_gain <= shadow_gain;
      cfg_threshold <= shadow_threshold;
      cfg_iteration_limit <= shadow_iteration_limit;
    end
  end

  // A frame counts as busy from its start until the core's own busy flag has been seen,
  // so that a snapshot taken before the sequencer raises it cannot end the frame early.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      frame_pending <= 1'b0;
    else if (start_take)
      frame_pending <= 1'b1;
    else if (status_busy)
      frame_pending <= 1'b0;
  end

  // kernel
  assign kernel_take = kernel_armed && kernel_seen && !ring_reset_seen
                       && kernel_phase == KERNEL_IDLE && kernel_gap == 3'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      kernel_armed <= 1'b0;
    else if (!kernel_seen)
      kernel_armed <= 1'b1;
    else if (kernel_take)
      kernel_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      kernel_phase <= KERNEL_IDLE;
      kernel_acknowledge <= 1'b0;
    end
    else begin
      case (kernel_phase)
        KERNEL_IDLE: begin
          if (kernel_take && shadow_kernel_address == KERNEL_LAST_WRITE) begin
            kernel_phase <= KERNEL_DONE;
            kernel_acknowledge <= 1'b1;
          end
          else if (kernel_take) begin
            kernel_phase <= KERNEL_HIGH;
          end
        end
        KERNEL_HIGH: begin
          if (kernel_issue_high) begin
            kernel_phase <= KERNEL_DONE;
            kernel_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!kernel_seen) begin
            kernel_phase <= KERNEL_IDLE;
            kernel_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // coefficient pulses, the second eight cycles after the first
  assign kernel_issue_high = kernel_phase == KERNEL_HIGH && kernel_gap == 3'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      kernel_valid <= 1'b0;
    else
      kernel_valid <= kernel_take || kernel_issue_high;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      kernel_gap <= 3'd0;
    else if (kernel_take || kernel_issue_high)
      kernel_gap <= 3'd7;
    else if (kernel_gap != 3'd0)
      kernel_gap <= kernel_gap - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (kernel_take) begin
      kernel_index <= {shadow_kernel_address, 1'b0};
      kernel_value <= shadow_kernel_data[15:0];
      kernel_high <= shadow_kernel_data[31:16];
    end
    else if (kernel_issue_high) begin
      kernel_index <= {kernel_index[10:1], 1'b1};
      kernel_value <= kernel_high;
    end
  end

  // status
  assign status_take = status_armed && status_seen && !ring_reset_seen;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      status_armed <= 1'b0;
    else if (!status_seen)
      status_armed <= 1'b1;
    else if (status_take)
      status_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      status_acknowledge <= 1'b0;
    else if (status_take)
      status_acknowledge <= 1'b1;
    else if (!status_seen)
      status_acknowledge <= 1'b0;
  end

  // The snapshot has no reset: it must hold still while the ring may be copying it, and
  // every copy the ring takes follows a load.
  always_ff @(posedge clk) begin
    if (status_take) begin
      snapshot_tag <= frame_tag;
      snapshot_busy <= status_busy || frame_pending;
      snapshot_converged <= status_converged;
      snapshot_iterations <= status_iterations;
      snapshot_last_change <= status_last_change;
      snapshot_dropped <= status_dropped;
      snapshot_clamped <= status_clamped;
      snapshot_reserved <= status_reserved;
    end
  end

endmodule
