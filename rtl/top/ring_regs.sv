// Configuration, status and kernel window behind the ring stop. A request in the window
// is decoded in the cycle it sits in the stop's entry register, and its answer (read data
// or write result code) goes to the stop's exit register on the same edge that any write
// takes effect. BUSY holds from a START answered DONE until the captured core status
// carries that frame's tag with the core's busy flag low. Until the first status copy after
// a ring reset, or the core seen in reset, both crossings count as pending, so starts and
// kernel writes get RETRY.
module ring_regs (
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  // request from the stop's entry register
  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_data,
  output logic [31:0] answer_data,

  // start and configuration toward ring_cdc
  output logic        ring_start_request,
  output logic        ring_start_tag,
  output logic [1:0]  ring_config_tiles_minus_one,
  output logic [5:0]  ring_config_density_shift,
  output logic [15:0] ring_config_initial_dose,
  output logic [15:0] ring_config_target,
  output logic [15:0] ring_config_gain,
  output logic [15:0] ring_config_threshold,
  output logic [7:0]  ring_config_iteration_limit,
  input  logic        ring_start_pending,

  // kernel writes toward ring_cdc
  output logic        ring_kernel_request,
  output logic [9:0]  ring_kernel_address,
  output logic [31:0] ring_kernel_data,
  input  logic        ring_kernel_pending,

  // core state from ring_cdc
  input  logic        ring_core_in_reset,
  input  logic        ring_status_known,
  input  logic        ring_status_tag,
  input  logic        ring_status_busy,
  input  logic        ring_status_converged,
  input  logic [7:0]  ring_status_iterations,
  input  logic [15:0] ring_status_last_change,
  input  logic [15:0] ring_status_dropped,
  input  logic [15:0] ring_status_clamped,
  input  logic        ring_status_reserved
);

  // word offsets in the window
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] MAP_SIZE = 12'h001;
  localparam logic [11:0] DENSITY_SHIFT = 12'h002;
  localparam logic [11:0] INITIAL_DOSE = 12'h003;
  localparam logic [11:0] TARGET = 12'h004;
  localparam logic [11:0] GAIN = 12'h005;
  localparam logic [11:0] THRESHOLD = 12'h006;
  localparam logic [11:0] ITERATION_LIMIT = 12'h007;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] ITERATIONS = 12'h011;
  localparam logic [11:0] LAST_CHANGE = 12'h012;
  localparam logic [11:0] DROPPED = 12'h013;
  localparam logic [11:0] CLAMPED = 12'h014;
  localparam logic [11:0] KERNEL_FIRST = 12'h400;
  localparam logic [11:0] KERNEL_LAST = 12'h620;

  // write result codes
  localparam logic [31:0] DONE = 32'd0;
  localparam logic [31:0] RETRY = 32'd1;
  localparam logic [31:0] REFUSED = 32'd2;

  logic        frame_open;
  logic        frame_tag;
  logic        busy;
  logic        converged;
  logic        blocked;
  logic        start_pending;
  logic        kernel_pending;
  logic        write_access;
  logic        start_write;
  logic        kernel_write;
  logic [31:0] start_code;
  logic [31:0] kernel_code;
  logic [31:0] status_word;
  logic [31:0] read_data;

  // busy and converged as software sees them
  assign busy = frame_open || ring_status_busy;
  // a ring reset clears frame_open while the core's frame runs on
  assign converged = ring_status_converged && ring_status_known && !busy;
  assign blocked = busy || ring_core_in_reset;
  assign start_pending = ring_start_pending || !ring_status_known;
  assign kernel_pending = ring_kernel_pending || !ring_status_known;

  assign write_access = access && access_write;
  assign start_write = write_access && access_address == CONTROL && access_data[0];
  assign kernel_write = write_access && access_address >= KERNEL_FIRST && access_address <= KERNEL_LAST;

  // start
  always_comb begin
    if (blocked)
      start_code = REFUSED;
    else if (start_pending)
      start_code = RETRY;
    else
      start_code = DONE;
  end

  assign ring_start_request = start_write && start_code == DONE;
  assign ring_start_tag = !ring_status_tag;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || ring_core_in_reset)
      frame_open <= 1'b0;
    else if (ring_start_request)
      frame_open <= 1'b1;
    else if (ring_status_known && ring_status_tag == frame_tag && !ring_status_busy)
      frame_open <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      frame_tag <= 1'b0;
    else if (ring_start_request)
      frame_tag <= ring_start_tag;
  end

  // kernel
  always_comb begin
    if (blocked)
      kernel_code = REFUSED;
    else if (kernel_pending)
      kernel_code = RETRY;
    else
      kernel_code = DONE;
  end

  assign ring_kernel_request = kernel_write && kernel_code == DONE;
  // the window starts on a multiple of 1024, so the low bits are the write number
  assign ring_kernel_address = access_address[9:0];
  assign ring_kernel_data = access_data;

  // configuration
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_config_tiles_minus_one <= 2'd3;
      ring_config_density_shift <= 6'd0;
      ring_config_initial_dose <= 16'd0;
      ring_config_target <= 16'd0;
      ring_config_gain <= 16'd0;
      ring_config_threshold <= 16'd0;
      ring_config_iteration_limit <= 8'd1;
    end
    else if (write_access) begin
      case (access_address)
        MAP_SIZE: ring_config_tiles_minus_one <= access_data[1:0];
        DENSITY_SHIFT: ring_config_density_shift <= access_data[5:0];
        INITIAL_DOSE: ring_config_initial_dose <= access_data[15:0];
        TARGET: ring_config_target <= access_data[15:0];
        GAIN: ring_config_gain <= access_data[15:0];
        THRESHOLD: ring_config_threshold <= access_data[15:0];
        ITERATION_LIMIT: ring_config_iteration_limit <= access_data[7:0];
        default: ;
      endcase
    end
  end

  // reads
  assign status_word = {26'd0, ring_status_reserved, ring_core_in_reset, start_pending,
                        kernel_pending, converged, busy};

  always_comb begin
    case (access_address)
      MAP_SIZE: read_data = {30'd0, ring_config_tiles_minus_one};
      DENSITY_SHIFT: read_data = {26'd0, ring_config_density_shift};
      INITIAL_DOSE: read_data = {16'd0, ring_config_initial_dose};
      TARGET: read_data = {16'd0, ring_config_target};
      GAIN: read_data = {16'd0, ring_config_gain};
      THRESHOLD: read_data = {16'd0, ring_config_threshold};
      ITERATION_LIMIT: read_data = {24'd0, ring_config_iteration_limit};
      STATUS: read_data = status_word;
      ITERATIONS: read_data = {24'd0, ring_status_iterations};
      LAST_CHANGE: read_data = {16'd0, ring_status_last_change};
      DROPPED: read_data = {16'd0, ring_status_dropped};
      CLAMPED: read_data = {16'd0, ring_status_clamped};
      default: read_data = 32'd0;
    endcase
  end

  // answer
  always_comb begin
    if (!access_write)
      answer_data = read_data;
    else if (start_write)
      answer_data = start_code;
    else if (kernel_write)
      answer_data = kernel_code;
    else
      answer_data = DONE;
  end

endmodule
