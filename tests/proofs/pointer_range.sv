// exposure_collector: the beat FIFO's pointers stay within its 20 entries and the local queue's
// read selects within its three, so no read of either array goes beyond its last entry. The
// four collectors are the four quadrant positions, each with its own free inputs, and the first
// cycle is in reset. With LAST set to 18 the FIFO's read pointer is claimed to stay below 19,
// which must be refuted.
module pointer_range #(
  parameter int LAST = 19
) (
  input  logic             clk,
  input  logic [3:0]       reset_n,
  input  logic [3:0]       tile_begin,
  input  logic [3:0]       tile_row_index,
  input  logic [3:0]       tile_column_index,
  input  logic [3:0]       beat_valid,
  input  logic [3:0][31:0] beat_data,
  input  logic [3:0][5:0]  beat_row,
  input  logic [3:0][4:0]  beat_pair,
  input  logic [3:0]       hold_all,
  input  logic [3:0]       local_grant,
  input  logic [3:0]       remote_credit
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  for (genvar e = 0; e < 4; e++) begin : g_collector
    exposure_collector #(
      .QUADRANT_ROW    (e / 2),
      .QUADRANT_COLUMN (e % 2)
    ) u_collector (
      .clk               (clk),
      .scan_en           (1'b0),
      .reset_n           (reset_n[e]),
      .tile_begin        (tile_begin[e]),
      .tile_row_index    (tile_row_index[e]),
      .tile_column_index (tile_column_index[e]),
      .beat_valid        (beat_valid[e]),
      .beat_data         (beat_data[e]),
      .beat_row          (beat_row[e]),
      .beat_pair         (beat_pair[e]),
      .hold_all          (hold_all[e]),
      .out_hold          (),
      .local_valid       (),
      .local_request     (),
      .local_grant       (local_grant[e]),
      .remote_valid      (),
      .remote_request    (),
      .remote_credit     (remote_credit[e]),
      .busy              ()
    );

    always @(posedge clk) begin
      if (!started) begin
        assume (!reset_n[e]);
      end
      else begin
        assert (u_collector.write_pointer <= 5'd19);
        assert (u_collector.read_pointer <= 5'(LAST));
        for (int k = 0; k < 4; k++) begin
          assert (u_collector.request_select[k] <= 2'd2);
        end
      end
    end
  end

endmodule
