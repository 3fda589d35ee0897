// readout: the unit's clock gate held open. The second copy, COPY, is readout.sv with the
// gate's enable tied high (readout_open), or with start left out of it (readout_late, which
// must be refuted), both written by prove.sh. From the same state in reset and with the same
// inputs every output must agree in every cycle. The map answers each request once, and
// the sequencer starts the unit only while it is not running (one start a frame). The
// buffer's pointers start within its seven words, because the formal model reads a word
// beyond them as a free value in each copy, where the two netlists would read the same.
module readout_gate_open (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [1:0]   cfg_tiles_minus_one,
  input  logic         start,
  input  logic         answer_valid,
  input  logic [127:0] answer_doses,
  input  logic         dose_ready
);

  logic         a_done;
  logic         a_request_valid;
  logic [7:0]   a_request_row;
  logic [4:0]   a_request_word;
  logic         a_dose_valid;
  logic [63:0]  a_dose_data;
  logic         b_done;
  logic         b_request_valid;
  logic [7:0]   b_request_row;
  logic [4:0]   b_request_word;
  logic         b_dose_valid;
  logic [63:0]  b_dose_data;

  readout a (
    .clk                 (clk),
    .scan_en             (1'b0),
    .reset_n             (reset_n),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .start               (start),
    .done                (a_done),
    .request_valid       (a_request_valid),
    .request_row         (a_request_row),
    .request_word        (a_request_word),
    .answer_valid        (answer_valid),
    .answer_doses        (answer_doses),
    .dose_valid          (a_dose_valid),
    .dose_ready          (dose_ready),
    .dose_data           (a_dose_data)
  );

  `COPY b (
    .clk                 (clk),
    .scan_en             (1'b0),
    .reset_n             (reset_n),
    .cfg_tiles_minus_one (cfg_tiles_minus_one),
    .start               (start),
    .done                (b_done),
    .request_valid       (b_request_valid),
    .request_row         (b_request_row),
    .request_word        (b_request_word),
    .answer_valid        (answer_valid),
    .answer_doses        (answer_doses),
    .dose_valid          (b_dose_valid),
    .dose_ready          (dose_ready),
    .dose_data           (b_dose_data)
  );

  // requests not yet answered
  logic [3:0] pending;
  logic       init_step = 1'b1;

  always_ff @(posedge clk) begin
    init_step <= 1'b0;
    if (!reset_n)
      pending <= 4'd0;
    else
      pending <= pending + {3'd0, a_request_valid} - {3'd0, answer_valid};
  end

  `define SAME(name) (a.name == b.name)
  `define ALL_SAME (`SAME(running) && `SAME(done) && `SAME(half_word) && `SAME(last_row) \
    && `SAME(last_word) && `SAME(issuing) && `SAME(request_valid) && `SAME(outstanding) \
    && `SAME(next_row) && `SAME(next_word) && `SAME(request_row) && `SAME(request_word) \
    && `SAME(buffer) && `SAME(write_pointer) && `SAME(read_pointer) && `SAME(count) \
    && `SAME(second_beat) && `SAME(out_word) && `SAME(head_valid) && `SAME(spare_valid) \
    && `SAME(spare_data) && `SAME(dose_data))

  always @(posedge clk) begin
    if (init_step) begin
      assume (!reset_n);
      assume (`ALL_SAME);
      assume (a.write_pointer < 3'd7 && a.read_pointer < 3'd7);
    end
    assume (!answer_valid || (reset_n && pending != 4'd0));
    assume (!start || !a.running);
  end

  always @(posedge clk) begin
    if (!init_step) begin
      assert (a_done == b_done && a_request_valid == b_request_valid);
      assert (a_request_row == b_request_row && a_request_word == b_request_word);
      assert (a_dose_valid == b_dose_valid && a_dose_data == b_dose_data);

      // invariants: a unit that is not running has nothing in flight
      assert (`ALL_SAME);
      assert (a.count <= a.outstanding);
      assert ({1'b0, pending} + {4'd0, a.request_valid} == {2'd0, a.outstanding - a.count});
      assert (a.write_pointer < 3'd7 && a.read_pointer < 3'd7);
      assert (a.running || (!a.issuing && a.outstanding == 3'd0 && !a.head_valid
                            && !a.spare_valid && !a.request_valid));
    end
  end

endmodule
