// Output unit. It reads the row IFFT's results back from buffer A in exposure
// order, one pair of points a cycle: output row R and pair k take tile columns
// j = (2k + 54) mod 64 and j + 1, which lie in words g and g + 1 (g = j mod 8) of
// row R, in the two macros of R's parity. A row is read once it is complete; a
// cycle in which the pass writes a word into those macros, or out_hold is seen,
// issues nothing, and reads in flight still complete.
module engine_output (
  input  logic                   clk,
  input  logic                   drain_clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic                   active,
  input  logic [6:0]             rows_written,
  input  logic                   hold,
  input  logic                   writer_request,
  input  logic                   writer_parity,

  output logic                   drain_request,
  output logic                   drain_parity,
  output logic [7:0]             drain_address,
  input  logic [1:0][3:0][127:0] read_data,

  output logic                   out_valid,
  output logic [31:0]            out_data,
  output logic [5:0]             out_row,
  output logic [4:0]             out_pair,
  output logic                   finished
);

  localparam int READ_STAGES = 3;

  // issue
  logic [5:0] row_q;
  logic [4:0] pair_q;
  logic       done_q;
  logic [5:0] column;
  logic [1:0] word;

  assign column = {pair_q, 1'b0} + 6'd54;
  assign word = 2'(pair_q + 5'd3);
  assign drain_parity = row_q[0];
  assign drain_address = {1'b0, row_q[5:1], word};
  assign drain_request = active && !done_q && !hold && rows_written > 7'(row_q)
                         && !(writer_request && writer_parity == row_q[0]);

  always_ff @(posedge drain_clk) begin
    if (!rst_n || start) begin
      row_q <= 6'd0;
      pair_q <= 5'd0;
      done_q <= 1'b0;
    end
    else if (drain_request) begin
      pair_q <= pair_q + 5'd1;
      if (pair_q == 5'd31) begin
        row_q <= row_q + 6'd1;
        done_q <= row_q == 6'd63;
      end
    end
  end

  // the beat follows its read by three cycles
  logic [READ_STAGES-1:0]       beat_valid_q;
  logic [READ_STAGES-1:0][13:0] beat_q;

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      beat_valid_q <= '0;
    end
    else begin
      beat_valid_q <= {beat_valid_q[READ_STAGES-2:0], drain_request};
    end
    beat_q[0] <= {row_q, pair_q, column[5:3]};
    for (int k = 1; k < READ_STAGES; k++) begin
      beat_q[k] <= beat_q[k-1];
    end
  end

  // output port registers
  logic        beat_valid;
  logic [13:0] beat;
  logic [5:0]  beat_row;
  logic [4:0]  beat_pair;
  logic [2:0]  beat_slot;
  logic [127:0] even_word;
  logic [127:0] odd_word;

  assign beat_valid = beat_valid_q[READ_STAGES-1];
  assign beat = beat_q[READ_STAGES-1];
  assign beat_row = beat[13:8];
  assign beat_pair = beat[7:3];
  assign beat_slot = beat[2:0];
  assign even_word = read_data[0][{beat_row[0], 1'b0}];
  assign odd_word = read_data[0][{beat_row[0], 1'b1}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      finished <= 1'b0;
    end
    else begin
      out_valid <= beat_valid;
      finished <= beat_valid && beat_row == 6'd63 && beat_pair == 5'd31;
    end
    if (beat_valid) begin
      out_data <= {odd_word[16*beat_slot +: 16], even_word[16*beat_slot +: 16]};
      out_row <= beat_row;
      out_pair <= beat_pair;
    end
  end

endmodule
