// engine_read: the lower point's macro in the row and column passes. The second copy, COPY,
// is engine_read.sv with lower_macro set to {1, time_q[4]} in those passes instead of 2
// (engine_read_lower), or to {1, !time_q[4]} (engine_read_wrong, which must be refuted),
// both written by prove.sh. The two differ only from slot time 16 on, where zero_lower
// already clears the lower point. From the same state and with the same inputs and read
// data every output must agree in every cycle.
module read_lower_pair (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [1:0]             pass,
  input  logic [3:0]             read_shift,
  input  logic [5:0]             rows_loaded,
  input  logic [1:0][3:0][127:0] read_data
);

  logic [1:0]      a_read_request;
  logic [1:0]      a_read_buffer;
  logic [1:0][1:0] a_read_macro;
  logic [1:0][7:0] a_read_address;
  logic [3:0]      a_busy_macros;
  logic [4:0]      a_phase;
  logic            a_issue_valid;
  logic [31:0]     a_upper;
  logic [31:0]     a_lower;
  logic [1:0]      b_read_request;
  logic [1:0]      b_read_buffer;
  logic [1:0][1:0] b_read_macro;
  logic [1:0][7:0] b_read_address;
  logic [3:0]      b_busy_macros;
  logic [4:0]      b_phase;
  logic            b_issue_valid;
  logic [31:0]     b_upper;
  logic [31:0]     b_lower;

  engine_read a (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .pass         (pass),
    .read_shift   (read_shift),
    .rows_loaded  (rows_loaded),
    .read_request (a_read_request),
    .read_buffer  (a_read_buffer),
    .read_macro   (a_read_macro),
    .read_address (a_read_address),
    .busy_macros  (a_busy_macros),
    .read_data    (read_data),
    .phase        (a_phase),
    .issue_valid  (a_issue_valid),
    .upper        (a_upper),
    .lower        (a_lower)
  );

  `COPY b (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .pass         (pass),
    .read_shift   (read_shift),
    .rows_loaded  (rows_loaded),
    .read_request (b_read_request),
    .read_buffer  (b_read_buffer),
    .read_macro   (b_read_macro),
    .read_address (b_read_address),
    .busy_macros  (b_busy_macros),
    .read_data    (read_data),
    .phase        (b_phase),
    .issue_valid  (b_issue_valid),
    .upper        (b_upper),
    .lower        (b_lower)
  );

  logic init_step = 1'b1;

  always_ff @(posedge clk)
    init_step <= 1'b0;

  `define SAME(name) (a.name == b.name)

  always @(posedge clk) begin
    if (init_step) begin
      assume (`SAME(time_q) && `SAME(vector_q) && `SAME(started_q) && `SAME(slot_valid_q));
      assume (`SAME(select_q) && `SAME(upper) && `SAME(lower));
    end
    else begin
      assert (a_read_request == b_read_request && a_read_buffer == b_read_buffer);
      assert (a_read_macro == b_read_macro && a_read_address == b_read_address);
      assert (a_busy_macros == b_busy_macros && a_phase == b_phase && a_issue_valid == b_issue_valid);
      assert (a_upper == b_upper && a_lower == b_lower);

      // invariants: the selections agree but for a lower macro whose point is cleared
      assert (`SAME(time_q) && `SAME(vector_q) && `SAME(started_q) && `SAME(slot_valid_q));
      for (int k = 0; k < 3; k++) begin
        assert (a.select_q[k][9:5] == b.select_q[k][9:5] && a.select_q[k][2:0] == b.select_q[k][2:0]);
        assert (a.select_q[k][0] || a.select_q[k][4:3] == b.select_q[k][4:3]);
      end
    end
  end

endmodule
