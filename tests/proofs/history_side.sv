// exposure_side: what a side keeps from earlier tile passes does not change what it does in the
// next. Two copies start quiet (both remote FIFOs empty, no grant in the last three cycles, no
// bank busy, no clear and no dose read on its way) with free pointers and free contents, and
// then take the same requests but for their data and their words, the same clear and the same
// dose steps. The claim is that they grant and return credits in the same cycles and give the
// same busy and clearing flags. Their requests may differ wherever they are not valid. The
// induction matches each entry of one copy's remote FIFOs with the entry at the same distance
// from the other copy's read pointer. With WORD the two copies' banks are claimed to take the
// same word with every request too, which must be refuted, as the words are left free.
//
// What the harness takes from the rest of the design:
// * no reset comes, because a reset leaves both copies in the same state;
// * both copies are quiet at the start, as a side is when the sequencer enters ITERATION: the
//   exposure reads idle only with the side's busy flag low and every crossing quiet, and the
//   dose pass has ended; each read pointer then meets its write pointer and its copies;
// * a remote request comes only while its FIFO has room, as the side's own assertion
//   remote_fits states, because each collector holds two credits for the two entries.
module history_side #(
  parameter int SIDE = 0,
  parameter bit WORD = 1'b0
) (
  input  logic                 clk,
  input  logic                 clear_start,
  input  logic [1:0]           local_valid,
  input  logic [1:0][1:0][139:0] local_request,
  input  logic [1:0]           remote_valid,
  input  logic [1:0][1:0][139:0] remote_request,
  input  logic                 dose_step,
  input  logic [6:0]           dose_row,
  input  logic [3:0]           dose_word
);

  logic [1:0][1:0] local_grant;
  logic [1:0][1:0] remote_credit;
  logic [1:0]      clearing;
  logic [1:0]      busy;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    exposure_side #(
      .SIDE (SIDE)
    ) u_side (
      .clk            (clk),
      .scan_en        (1'b0),
      .reset_n        (1'b1),
      .clear_start    (clear_start),
      .clearing       (clearing[c]),
      .local_valid    (local_valid),
      .local_request  (local_request[c]),
      .local_grant    (local_grant[c]),
      .remote_valid   (remote_valid),
      .remote_request (remote_request[c]),
      .remote_credit  (remote_credit[c]),
      .dose_step      (dose_step),
      .dose_row       (dose_row),
      .dose_word      (dose_word),
      .lane_exposure  (),
      .busy           (busy[c])
    );
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // each copy on its own: read pointers in step with the write pointers and their copies, and a
  // remote grant only on a FIFO that holds a request
  logic [1:0] agree;

  for (genvar c = 0; c < 2; c++) begin : g_agree
    assign agree[c] = g_copy[c].u_side.remote_count[0] <= 2'd2 && g_copy[c].u_side.remote_count[1] <= 2'd2
                      && (g_copy[c].u_side.remote_write[0] ^ g_copy[c].u_side.remote_read[0]) == g_copy[c].u_side.remote_count[0][0]
                      && (g_copy[c].u_side.remote_write[1] ^ g_copy[c].u_side.remote_read[1]) == g_copy[c].u_side.remote_count[1][0]
                      && g_copy[c].u_side.head_select == {4{g_copy[c].u_side.remote_read}}
                      && g_copy[c].u_side.issue_select == {4{g_copy[c].u_side.granted}}
                      && (!g_copy[c].u_side.granted[2] || g_copy[c].u_side.remote_count[0] != 2'd0)
                      && (!g_copy[c].u_side.granted[3] || g_copy[c].u_side.remote_count[1] != 2'd0);
  end

  // the registers that decide when things happen, side by side
  logic [1:0][63:0] timing;

  for (genvar c = 0; c < 2; c++) begin : g_timing
    assign timing[c] = {g_copy[c].u_side.remote_count, g_copy[c].u_side.remote_credit,
                        g_copy[c].u_side.granted, g_copy[c].u_side.granted_bank, g_copy[c].u_side.issue,
                        g_copy[c].u_side.clearing, g_copy[c].u_side.entry_valid, g_copy[c].u_side.step_valid,
                        g_copy[c].u_side.first_valid, g_copy[c].u_side.second_valid, g_copy[c].u_side.lane_load,
                        g_copy[c].u_side.g_bank[0].u_bank.reading, g_copy[c].u_side.g_bank[0].u_bank.landing,
                        g_copy[c].u_side.g_bank[0].u_bank.adding, g_copy[c].u_side.g_bank[0].u_bank.clearing,
                        g_copy[c].u_side.g_bank[1].u_bank.reading, g_copy[c].u_side.g_bank[1].u_bank.landing,
                        g_copy[c].u_side.g_bank[1].u_bank.adding, g_copy[c].u_side.g_bank[1].u_bank.clearing,
                        g_copy[c].u_side.g_bank[2].u_bank.reading, g_copy[c].u_side.g_bank[2].u_bank.landing,
                        g_copy[c].u_side.g_bank[2].u_bank.adding, g_copy[c].u_side.g_bank[2].u_bank.clearing,
                        g_copy[c].u_side.g_bank[3].u_bank.reading, g_copy[c].u_side.g_bank[3].u_bank.landing,
                        g_copy[c].u_side.g_bank[3].u_bank.adding, g_copy[c].u_side.g_bank[3].u_bank.clearing,
                        g_copy[c].u_side.g_bank[4].u_bank.reading, g_copy[c].u_side.g_bank[4].u_bank.landing,
                        g_copy[c].u_side.g_bank[4].u_bank.adding, g_copy[c].u_side.g_bank[4].u_bank.clearing};
  end

  // remote FIFO entries at the same distance from each read pointer
  logic [1:0][1:0] remote_match;

  for (genvar s = 0; s < 2; s++) begin : g_remote
    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic place_0;
      logic place_1;

      assign place_0 = g_copy[0].u_side.remote_read[s] ^ 1'(i);
      assign place_1 = g_copy[1].u_side.remote_read[s] ^ 1'(i);
      assign remote_match[s][i] = 2'(i) >= g_copy[0].u_side.remote_count[s]
                                  || g_copy[0].u_side.remote_banks[s][place_0] == g_copy[1].u_side.remote_banks[s][place_1];
    end
  end

  logic same_outputs;

  assign same_outputs = local_grant[0] == local_grant[1] && remote_credit[0] == remote_credit[1]
                        && clearing[0] == clearing[1] && busy[0] == busy[1]
                        && (!WORD || g_copy[0].u_side.issue == 5'd0
                            || g_copy[0].u_side.bank_request[136:128] == g_copy[1].u_side.bank_request[136:128]);

  always @(posedge clk) begin
    if (!started) begin
      for (int c = 0; c < 2; c++) begin
        assume (agree[c]);
      end
      assume (timing[0] == '0 && timing[1] == '0);
    end
    else begin
      assert (agree == 2'b11);
      assert (timing[0] == timing[1]);
      assert (remote_match == '1);
      assert (!g_copy[0].u_side.clearing || g_copy[0].u_side.clear_word == g_copy[1].u_side.clear_word);
      assert (same_outputs);
    end

    // the environment
    for (int s = 0; s < 2; s++) begin
      assume (!local_valid[s] || local_request[0][s][139:137] == local_request[1][s][139:137]);
      assume (!remote_valid[s] || remote_request[0][s][139:137] == remote_request[1][s][139:137]);
      assume (!remote_valid[s] || g_copy[0].u_side.remote_count[s] != 2'd2);
    end
  end

endmodule
