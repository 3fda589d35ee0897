// Accumulate loop of the intake. A shot enters at the regfile's read edge t, its read data
// arrives from the file registers at t+1, its new sum loads sum_q at t+2 and the regfile
// writes it at t+3. A read therefore misses the writes of the three sums held in sum_q,
// sum_delay1_q and sum_delay2_q, so a shot in one of those pixels takes the newest of them
// instead of the file data. The compares and the select decode run a stage early, against
// the registers that will hold those sums at the add edge, so the loop itself is a select
// from registers into the 40-bit add.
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

  logic [39:0] sum_delay2_q;

  logic        next_match_sum;
  logic        next_match_delay1;
  logic        next_match_delay2;
  logic        select_sum;
  logic        select_delay1;
  logic        select_delay2;
  logic [3:0]  select_file;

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

  // the add stage moves to sum_q, sum_q to sum_delay1_q and sum_delay1_q to sum_delay2_q
  assign next_match_sum = add_valid && add_row == read_row && add_column == read_column;
  assign next_match_delay1 = sum_valid && sum_row == read_row && sum_column == read_column;
  assign next_match_delay2 = delay1_valid && delay1_row == read_row && delay1_column == read_column;

  // one-hot select, newest sum first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_sum <= 1'b0;
      select_delay1 <= 1'b0;
      select_delay2 <= 1'b0;
      select_file <= 4'd0;
    end
    else begin
      select_sum <= read_valid && next_match_sum;
      select_delay1 <= read_valid && !next_match_sum && next_match_delay1;
      select_delay2 <= read_valid && !next_match_sum && !next_match_delay1 && next_match_delay2;
      for (int file = 0; file < 4; file++) begin
        select_file[file] <= read_valid && !next_match_sum && !next_match_delay1 && !next_match_delay2
                             && {read_row[0], read_column[0]} == file[1:0];
      end
    end
  end

  always_comb begin
    old_sum = ({40{select_sum}} & sum_q)
              | ({40{select_delay1}} & sum_delay1_q)
              | ({40{select_delay2}} & sum_delay2_q);
    for (int file = 0; file < 4; file++)
      old_sum = old_sum | ({40{select_file[file]}} & file_data[file]);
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
    if (!reset_n)
      delay1_valid <= 1'b0;
    else
      delay1_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    delay1_row <= sum_row;
    delay1_column <= sum_column;
    sum_delay1_q <= sum_q;
    sum_delay2_q <= sum_delay1_q;
  end

endmodule
