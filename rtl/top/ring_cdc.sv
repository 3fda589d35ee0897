// Crossings between the ring stop (ring_clk) and the core (clk): start with configuration,
// kernel writes and the status snapshot. Each side lives in its own module, and only
// request, acknowledge and reset flags pass through synchronizers.
module ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,

  // ring side, from ring_stop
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

  // ring side, to ring_stop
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

  // core side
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
  input  logic        core_idle,
  input  logic        status_busy,
  input  logic        status_converged,
  input  logic [7:0]  status_iterations,
  input  logic [15:0] status_last_change,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_clamped,
  input  logic        status_reserved
);

  logic        start_request;
  logic        start_acknowledge;
  logic        shadow_tag;
  logic [1:0]  shadow_tiles_minus_one;
  logic [5:0]  shadow_density_shift;
  logic [15:0] shadow_initial_dose;
  logic [15:0] shadow_target;
  logic [15:0] shadow_gain;
  logic [15:0] shadow_threshold;
  logic [7:0]  shadow_iteration_limit;
  logic        kernel_request;
  logic        kernel_acknowledge;
  logic [9:0]  shadow_kernel_address;
  logic [31:0] shadow_kernel_data;
  logic        status_request;
  logic        status_acknowledge;
  logic        snapshot_tag;
  logic        snapshot_busy;
  logic        snapshot_converged;
  logic [7:0]  snapshot_iterations;
  logic [15:0] snapshot_last_change;
  logic [15:0] snapshot_dropped;
  logic [15:0] snapshot_clamped;
  logic        snapshot_reserved;
  logic        ring_in_reset;
  logic        core_in_reset;

  ring_cdc_ring u_ring_side (
    .ring_clk                    (ring_clk),
    .ring_reset_n                (ring_reset_n),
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
    .ring_status_reserved        (ring_status_reserved),
    .start_request               (start_request),
    .start_acknowledge           (start_acknowledge),
    .shadow_tag                  (shadow_tag),
    .shadow_tiles_minus_one      (shadow_tiles_minus_one),
    .shadow_density_shift        (shadow_density_shift),
    .shadow_initial_dose         (shadow_initial_dose),
    .shadow_target               (shadow_target),
    .shadow_gain                 (shadow_gain),
    .shadow_threshold            (shadow_threshold),
    .shadow_iteration_limit      (shadow_iteration_limit),
    .kernel_request              (kernel_request),
    .kernel_acknowledge          (kernel_acknowledge),
    .shadow_kernel_address       (shadow_kernel_address),
    .shadow_kernel_data          (shadow_kernel_data),
    .status_request              (status_request),
    .status_acknowledge          (status_acknowledge),
    .snapshot_tag                (snapshot_tag),
    .snapshot_busy               (snapshot_busy),
    .snapshot_converged          (snapshot_converged),
    .snapshot_iterations         (snapshot_iterations),
    .snapshot_last_change        (snapshot_last_change),
    .snapshot_dropped            (snapshot_dropped),
    .snapshot_clamped            (snapshot_clamped),
    .snapshot_reserved           (snapshot_reserved),
    .ring_in_reset               (ring_in_reset),
    .core_in_reset               (core_in_reset)
  );

  ring_cdc_core u_core_side (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .frame_start            (frame_start),
    .cfg_tiles_minus_one    (cfg_tiles_minus_one),
    .cfg_density_shift      (cfg_density_shift),
    .cfg_initial_dose       (cfg_initial_dose),
    .cfg_target             (cfg_target),
    .cfg_gain               (cfg_gain),
    .cfg_threshold          (cfg_threshold),
    .cfg_iteration_limit    (cfg_iteration_limit),
    .kernel_valid           (kernel_valid),
    .kernel_index           (kernel_index),
    .kernel_value           (kernel_value),
    .core_idle              (core_idle),
    .status_busy            (status_busy),
    .status_converged       (status_converged),
    .status_iterations      (status_iterations),
    .status_last_change     (status_last_change),
    .status_dropped         (status_dropped),
    .status_clamped         (status_clamped),
    .status_reserved        (status_reserved),
    .start_request          (start_request),
    .start_acknowledge      (start_acknowledge),
    .shadow_tag             (shadow_tag),
    .shadow_tiles_minus_one (shadow_tiles_minus_one),
    .shadow_density_shift   (shadow_density_shift),
    .shadow_initial_dose    (shadow_initial_dose),
    .shadow_target          (shadow_target),
    .shadow_gain            (shadow_gain),
    .shadow_threshold       (shadow_threshold),
    .shadow_iteration_limit (shadow_iteration_limit),
    .kernel_request         (kernel_request),
    .kernel_acknowledge     (kernel_acknowledge),
    .shadow_kernel_address  (shadow_kernel_address),
    .shadow_kernel_data     (shadow_kernel_data),
    .status_request         (status_request),
    .status_acknowledge     (status_acknowledge),
    .snapshot_tag           (snapshot_tag),
    .snapshot_busy          (snapshot_busy),
    .snapshot_converged     (snapshot_converged),
    .snapshot_iterations    (snapshot_iterations),
    .snapshot_last_change   (snapshot_last_change),
    .snapshot_dropped       (snapshot_dropped),
    .snapshot_clamped       (snapshot_clamped),
    .snapshot_reserved      (snapshot_reserved),
    .ring_in_reset          (ring_in_reset),
    .core_in_reset          (core_in_reset)
  );

endmodule
