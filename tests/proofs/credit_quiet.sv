// exposure: a credit on its way back through a crossing never decides the idle flag alone.
// In the cycle after credit_second of crossing CROSS the other side is still busy with the
// bank operation whose pop returned that credit. Its quiet flag is then low in the same
// cycle as the one that cross_quiet feeds, and idle needs both. The exposure macros' read
// data is free, and all resets are the core's one reset, as in fec. WAIT is the cycle after
// credit_second that must still be busy (1; 6 must be refuted).
module credit_quiet #(
  parameter int CROSS = 1,
  parameter int WAIT = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              clear_start,
  input  logic [3:0]        tile_begin,
  input  logic [3:0]        tile_row_index,
  input  logic [3:0]        tile_column_index,
  input  logic [3:0]        out_valid,
  input  logic [3:0][31:0]  out_data,
  input  logic [3:0][5:0]   out_row,
  input  logic [3:0][4:0]   out_pair,
  input  logic              dose_step,
  input  logic [6:0]        dose_row,
  input  logic [3:0]        dose_word
);

  localparam int SIDE = 1 - CROSS % 2;

  exposure dut (
    .clk               (clk),
    .scan_en           (1'b0),
    .reset_n           (reset_n),
    .side_reset_n      ({2{reset_n}}),
    .collector_reset_n ({4{reset_n}}),
    .clear_start       (clear_start),
    .tile_begin        (tile_begin),
    .tile_row_index    (tile_row_index),
    .tile_column_index (tile_column_index),
    .idle              (),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_row           (out_row),
    .out_pair          (out_pair),
    .out_hold          (),
    .dose_step         (dose_step),
    .dose_row          (dose_row),
    .dose_word         (dose_word),
    .lane_exposure     ()
  );

  // credit_second of the crossing, WAIT cycles back
  logic [WAIT-1:0] credit_seen = '0;
  logic            started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    credit_seen <= {credit_seen, dut.g_cross[CROSS].credit_second && reset_n};
  end

  always @(posedge clk) begin
    if (!started)
      assume (!reset_n);
    if (reset_n && credit_seen[WAIT-1])
      assert (dut.side_busy[SIDE]);
  end

endmodule
