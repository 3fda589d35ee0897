// Accumulate loop of the intake. A shot enters at the regfile's read edge t, its read data
// arrives from the file registers at t+1, its new sum loads sum_q at t+2 and the regfile
// writes it at t+3. A read therefore misses the writes of the three sums held in sum_q,
// sum_delay1_q and sum_delay2_q, so a shot in one of those pixels takes the newest of them
// instead of the file data. This version compares and selects in the add stage itself.
module accumulate_loop (
  input  logic        clk,
  input  logic        reset_n,

  // shot at the regfile's read edge
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  input  logic [7:0]  read_column,
  input  logic [39:0] read_area,

  // file registers, indexed by {row parity, column parity}
  input  logic [39:0] file_data [4],

  // shot in the add stage, for the write enables
  output logic        add_valid,
  output logic [7:0]  add_row,
  output logic [7:0]  add_column,

  // write data of each row pair, zero when the pair takes no sum
  output logic [39:0] write_data [2]
);

  logic [39:0] add_area;
  logic [39:0] old_sum;
  logic [39:0] new_sum;

  logic        sum_valid;
  logic [7:0]  sum_row;
  logic [7:0]  sum_column;
  logic [39:0] sum_q;

  logic        delay1_valid;
  logic [7:0]  delay1_row;
  logic [7:0]  delay1_column;
  logic [39:0] sum_delay1_q;

  logic        delay2_valid;
  logic [7:0]  delay2_row;
  logic [7:0]  delay2_column;
  logic [39:0] sum_delay2_q;

  logic        match_sum;
  logic        match_delay1;
  logic        match_delay2;

  // add stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      add_valid <= 1'b0;
    else
      add_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    add_row <= read_row;
    add_column <= read_column;
    add_area <= read_area;
  end

  // compare with the three sums in flight, newest first
  assign match_sum = sum_valid && sum_row == add_row && sum_column == add_column;
  assign match_delay1 = delay1_valid && delay1_row == add_row && delay1_column == add_column;
  assign match_delay2 = delay2_valid && delay2_row == add_row && delay2_column == add_column;

  always_comb begin
    if (match_sum)
      old_sum = sum_q;
    else if (match_delay1)
      old_sum = sum_delay1_q;
    else if (match_delay2)
      old_sum = sum_delay2_q;
    else
      old_sum = file_data[{add_row[0], add_column[0]}];
  end

  assign new_sum = old_sum + add_area;

  // sum stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= add_valid;
  end

  always_ff @(posedge clk) begin
    sum_row <= add_row;
    sum_column <= add_column;
    sum_q <= new_sum;
  end

  // one write data register a row pair, so that the pair being flushed is written zeros
  always_ff @(posedge clk) begin
    write_data[0] <= add_valid && !add_row[0] ? new_sum : 40'd0;
    write_data[1] <= add_valid && add_row[0] ? new_sum : 40'd0;
  end

  // sums whose writes are still in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay1_valid <= 1'b0;
      delay2_valid <= 1'b0;
    end
    else begin
      delay1_valid <= sum_valid;
      delay2_valid <= delay1_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay1_row <= sum_row;
    delay1_column <= sum_column;
    sum_delay1_q <= sum_q;
    delay2_row <= delay1_row;
    delay2_column <= delay1_column;
    sum_delay2_q <= sum_delay1_q;
  end

endmodule
