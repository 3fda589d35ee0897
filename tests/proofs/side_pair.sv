// exposure_side: requests whose valid line is low. In the second copy the request on each of
// the four inputs is free in every cycle in which that input is not valid; everything else is
// shared. Every output agrees in every cycle (grants, credits, lane exposures, busy, clearing)
// and so does every input of the five banks. With NEIGHBOUR a remote request is also taken as
// free in the cycle in which it arrives, which must be refuted.
//
// What the harness takes from the rest of the exposure unit:
// * both copies start from the same state, in reset, and scan_en is low;
// * a local request stays valid until its grant (a collector's local count falls only with a
//   grant), and a remote request arrives only while its queue has room (a collector sends a
//   group only against one of its two credits, and the side returns a credit with each pop);
// * a bank (bank_stub) answers alike in both copies while its inputs agree, as asserted here.
module side_pair #(
  parameter int SIDE = 0,
  parameter bit NEIGHBOUR = 1'b0
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                clear_start,
  input  logic [1:0]          local_valid,
  input  logic [1:0][139:0]   local_request,
  input  logic [1:0][139:0]   idle_local_request,
  input  logic [1:0]          remote_valid,
  input  logic [1:0][139:0]   remote_request,
  input  logic [1:0][139:0]   idle_remote_request,
  input  logic                dose_step,
  input  logic [6:0]          dose_row,
  input  logic [3:0]          dose_word
);

  // the copy's requests, free where not valid after the common first cycle
  logic              init_step = 1'b1;
  logic [1:0][139:0] copy_local_request;
  logic [1:0][139:0] copy_remote_request;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      copy_local_request[h] = (local_valid[h] || init_step) ? local_request[h] : idle_local_request[h];
      copy_remote_request[h] = ((remote_valid[h] && !NEIGHBOUR) || init_step) ? remote_request[h] : idle_remote_request[h];
    end
  end

  logic              a_clearing;
  logic              b_clearing;
  logic [1:0]        a_local_grant;
  logic [1:0]        b_local_grant;
  logic [1:0]        a_remote_credit;
  logic [1:0]        b_remote_credit;
  logic [1:0][15:0]  a_lane_exposure;
  logic [1:0][15:0]  b_lane_exposure;
  logic              a_busy;
  logic              b_busy;

  exposure_side #(
    .SIDE (SIDE)
  ) a (
    .clk            (clk),
    .scan_en        (1'b0),
    .reset_n        (reset_n),
    .clear_start    (clear_start),
    .clearing       (a_clearing),
    .local_valid    (local_valid),
    .local_request  (local_request),
    .local_grant    (a_local_grant),
    .remote_valid   (remote_valid),
    .remote_request (remote_request),
    .remote_credit  (a_remote_credit),
    .dose_step      (dose_step),
    .dose_row       (dose_row),
    .dose_word      (dose_word),
    .lane_exposure  (a_lane_exposure),
    .busy           (a_busy)
  );

  exposure_side #(
    .SIDE (SIDE)
  ) b (
    .clk            (clk),
    .scan_en        (1'b0),
    .reset_n        (reset_n),
    .clear_start    (clear_start),
    .clearing       (b_clearing),
    .local_valid    (local_valid),
    .local_request  (copy_local_request),
    .local_grant    (b_local_grant),
    .remote_valid   (remote_valid),
    .remote_request (copy_remote_request),
    .remote_credit  (b_remote_credit),
    .dose_step      (dose_step),
    .dose_row       (dose_row),
    .dose_word      (dose_word),
    .lane_exposure  (b_lane_exposure),
    .busy           (b_busy)
  );

  logic       checking;
  logic [1:0] waiting;

  always_ff @(posedge clk) begin
    init_step <= 1'b0;
    waiting <= reset_n ? local_valid & ~a_local_grant : 2'd0;
  end

  assign checking = !init_step;

  // the collectors and the credit loop
  always @(posedge clk) begin
    if (init_step) begin
      assume (!reset_n);
    end
    else begin
      assume ((waiting & ~local_valid) == 2'd0);
    end
    for (int h = 0; h < 2; h++) begin
      assume (!remote_valid[h] || (reset_n && a.remote_count[h] != 2'd2));
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (a_clearing == b_clearing && a_local_grant == b_local_grant && a_remote_credit == b_remote_credit);
      assert (a_lane_exposure == b_lane_exposure && a_busy == b_busy);

      // queue structure, and a granted source still holds its request after the grant
      for (int h = 0; h < 2; h++) begin
        assert (a.remote_count[h] <= 2'd2);
        assert (a.remote_write[h] == (a.remote_read[h] ^ (a.remote_count[h] == 2'd1)));
        assert (!a.granted[2 + h] || a.remote_count[h] != 2'd0);
        assert (!a.granted[h] || local_valid[h]);
      end
      for (int k = 0; k < 4; k++) begin
        assert (a.head_select[k] == a.remote_read && a.issue_select[k] == a.granted);
      end
    end
  end

  `define AGREE(condition) \
    always @(posedge clk) begin \
      if (init_step) \
        assume (condition); \
      else \
        assert (condition); \
    end

  `define AGREE_VALID(valid, condition) \
    always @(posedge clk) begin \
      if (init_step) \
        assume (condition); \
      else if (valid) \
        assert (condition); \
    end

  `define SAME(name) (a.name == b.name)

  // the bank selects start in range: the formal model reads beyond the five banks as a free
  // value in each copy, where the netlists would read the same
  for (genvar l = 0; l < 2; l++) begin : g_lane
    `AGREE(a.bank_a[l] < 3'd5 && a.first_bank_b[l] < 3'd5 && a.bank_b[l] < 3'd5)
    for (genvar k = 0; k < 4; k++) begin : g_a
      `AGREE(a.place_a[k][l] < 3'd5)
    end
    for (genvar k = 0; k < 3; k++) begin : g_b
      `AGREE(a.place_b[k][l] < 3'd5)
    end
  end

  `AGREE(`SAME(head_select) && `SAME(remote_count) && `SAME(remote_write) && `SAME(remote_read) && `SAME(remote_credit))
  `AGREE(`SAME(remote_banks))
  `AGREE(`SAME(granted) && `SAME(granted_bank) && `SAME(issue) && `SAME(issue_select) && `SAME(issue_request) && `SAME(bank_request))
  `AGREE(`SAME(clearing) && `SAME(clear_word) && `SAME(entry_valid) && `SAME(entry_row_start) && `SAME(entry_first))
  `AGREE(`SAME(entry_row) && `SAME(entry_word) && `SAME(step_valid) && `SAME(step_slot) && `SAME(next_block_slot))
  `AGREE(`SAME(step_remainder) && `SAME(group_a) && `SAME(group_b) && `SAME(first_valid) && `SAME(bank_a) && `SAME(word_a))
  `AGREE(`SAME(half_a) && `SAME(second_valid) && `SAME(first_bank_b) && `SAME(first_word_b) && `SAME(first_half_b))
  `AGREE(`SAME(bank_b) && `SAME(word_b) && `SAME(half_b) && `SAME(lane_load) && `SAME(place_a) && `SAME(place_b) && `SAME(lane_pixels))
  `AGREE(`SAME(dose_read) && `SAME(dose_read_word) && `SAME(dose_read_half))

  // remote queues: the entries between the read and the write pointer
  for (genvar h = 0; h < 2; h++) begin : g_remote
    for (genvar e = 0; e < 2; e++) begin : g_entry
      `AGREE_VALID(a.remote_count[h] == 2'd2 || (a.remote_count[h] == 2'd1 && a.remote_read[h] == 1'(e)),
                   `SAME(remote_entries[h][e]))
    end
  end

  // banks: the same inputs in both copies, so the same answers
  for (genvar k = 0; k < 5; k++) begin : g_bank
    always @(posedge clk) begin
      assume (`SAME(g_bank[k].u_bank.busy_q) && `SAME(g_bank[k].u_bank.data_q));
    end
  end

endmodule
