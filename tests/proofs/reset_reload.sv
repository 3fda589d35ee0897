// Registers whose reset can go because they reload during reset from logic that is reset.
// Each harness keeps a copy of the register as it would be without its reset, fed from the
// real design's signals, and asserts that the copy equals the register from cycle SETTLE of a
// reset on and in every cycle after that. SETTLE one smaller must be refuted.

// readout: done without reset reloads from running && finished
module readout_done_reload #(
  parameter int SETTLE = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [1:0]   cfg_tiles_minus_one,
  input  logic         start,
  input  logic         answer_valid,
  input  logic [127:0] answer_doses,
  input  logic         dose_ready
);

  readout dut (
    .clk                 (clk),
    .scan_en             (1'b0),
    .reset_n             (reset_n),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .start               (start),
    .done                (),
    .request_valid       (),
    .request_row         (),
    .request_word        (),
    .answer_valid        (answer_valid),
    .answer_doses        (answer_doses),
    .dose_valid          (),
    .dose_ready          (dose_ready),
    .dose_data           ()
  );

  logic done_unreset;

  always_ff @(posedge clk)
    done_unreset <= dut.running && dut.finished;

  reset_watch #(.SETTLE(SETTLE)) u_watch (.clk(clk), .reset_n(reset_n), .same(done_unreset == dut.done));

endmodule

// readout: request_valid without reset reloads from issue, behind the unit's clock gate
module readout_request_reload #(
  parameter int SETTLE = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [1:0]   cfg_tiles_minus_one,
  input  logic         start,
  input  logic         answer_valid,
  input  logic [127:0] answer_doses,
  input  logic         dose_ready
);

  readout dut (
    .clk                 (clk),
    .scan_en             (1'b0),
    .reset_n             (reset_n),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .start               (start),
    .done                (),
    .request_valid       (),
    .request_row         (),
    .request_word        (),
    .answer_valid        (answer_valid),
    .answer_doses        (answer_doses),
    .dose_valid          (),
    .dose_ready          (dose_ready),
    .dose_data           ()
  );

  logic request_unreset;

  always_ff @(posedge dut.gated_clk)
    request_unreset <= dut.issue;

  reset_watch #(.SETTLE(SETTLE)) u_watch (.clk(clk), .reset_n(reset_n), .same(request_unreset == dut.request_valid));

endmodule

// engine port: out_valid_out without reset reloads from the engine's out_valid. The engine's
// output unit is wired as in tile_engine, its reset one register behind rst_n and its drain
// clock behind a gate of its own.
module port_valid_reload #(
  parameter int SETTLE = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   drain_enable,
  input  logic                   start,
  input  logic                   active,
  input  logic [6:0]             rows_written,
  input  logic                   hold,
  input  logic                   writer_request,
  input  logic                   writer_parity,
  input  logic [1:0][3:0][127:0] read_data,
  input  logic                   tile_done,
  input  logic                   idle,
  input  logic                   pixel_hold
);

  logic engine_reset_n;
  logic drain_clk;
  logic out_valid;
  logic [31:0] out_data;
  logic [5:0] out_row;
  logic [4:0] out_pair;

  always_ff @(posedge clk)
    engine_reset_n <= reset_n;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (1'b0),
    .gated_clk   (drain_clk)
  );

  engine_output u_output (
    .clk            (clk),
    .drain_clk      (drain_clk),
    .rst_n          (engine_reset_n),
    .start          (start),
    .active         (active),
    .rows_written   (rows_written),
    .hold           (hold),
    .writer_request (writer_request),
    .writer_parity  (writer_parity),
    .drain_request  (),
    .drain_parity   (),
    .drain_address  (),
    .read_data      (read_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_row        (out_row),
    .out_pair       (out_pair),
    .finished       ()
  );

  engine_port dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .tile_start_in   (1'b0),
    .pixel_valid_in  (1'b0),
    .pixel_data_in   ('0),
    .kernel_valid_in (1'b0),
    .kernel_index_in ('0),
    .kernel_value_in ('0),
    .out_hold_in     (1'b0),
    .tile_done_out   (),
    .idle_out        (),
    .pixel_hold_out  (),
    .out_valid_out   (),
    .out_data_out    (),
    .out_row_out     (),
    .out_pair_out    (),
    .tile_start      (),
    .pixel_valid     (),
    .pixel_data      (),
    .kernel_valid    (),
    .kernel_index    (),
    .kernel_value    (),
    .out_hold        (),
    .tile_done       (tile_done),
    .idle            (idle),
    .pixel_hold      (pixel_hold),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_row         (out_row),
    .out_pair        (out_pair)
  );

  logic valid_unreset;

  always_ff @(posedge clk)
    valid_unreset <= out_valid;

  reset_watch #(.SETTLE(SETTLE)) u_watch (.clk(clk), .reset_n(reset_n), .same(valid_unreset == dut.out_valid_out));

endmodule

// Counts the cycles of a reset, the first being cycle 1, and asserts same from cycle SETTLE of a
// reset on until the next reset begins. A reset lasts at least RESET_CYCLES, the core's
// shortest, and the first cycle is in reset.
module reset_watch #(
  parameter int SETTLE = 2,
  parameter int RESET_CYCLES = 64
) (
  input  logic clk,
  input  logic reset_n,
  input  logic same
);

  logic [6:0] low_cycles = 7'd0;
  logic       settled = 1'b0;
  logic       started = 1'b0;
  logic [7:0] reset_cycle;
  logic       checked;

  assign reset_cycle = {1'b0, low_cycles} + 8'd1;
  assign checked = !reset_n ? reset_cycle >= 8'(SETTLE) : settled;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset_n) begin
      low_cycles <= (low_cycles == 7'd127) ? low_cycles : low_cycles + 7'd1;
    end
    else begin
      low_cycles <= 7'd0;
    end
    if (!reset_n && reset_cycle >= 8'(SETTLE)) begin
      settled <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!started)
      assume (!reset_n);
    if (low_cycles != 7'd0 && low_cycles < 7'(RESET_CYCLES))
      assume (!reset_n);
    if (checked)
      assert (same);
  end

endmodule
