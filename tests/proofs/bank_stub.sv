// The exposure bank as a box, for two-copy harnesses of the exposure unit: its outputs are free
// in every cycle (registers with a free next value, so that a harness can name them). A harness
// that uses it asserts that both copies drive every input of each bank alike and assumes that
// the two boxes then answer alike, which holds because a bank is a function of its inputs and
// of a macro that sees the same accesses.
module exposure_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic         issue,
  input  logic [7:0]   issue_word,
  input  logic         issue_half,
  input  logic [127:0] issue_data,
  output logic         busy,
  input  logic         clear_write,
  input  logic [7:0]   clear_word,
  input  logic         dose_read,
  input  logic [7:0]   dose_word,
  input  logic         dose_half,
  output logic [127:0] group_data
);

  logic         free_busy;
  logic [127:0] free_data;
  logic         busy_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    busy_q <= free_busy;
    data_q <= free_data;
  end

  assign busy = busy_q;
  assign group_data = data_q;

endmodule
