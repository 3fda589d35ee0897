// A tile output row split by five, as the exposure slot of its block of five
// rows (13 x quotient) and the remainder, from a table of constants
module row_split (
  input  logic [5:0] row,
  output logic [7:0] block_slot,
  output logic [2:0] remainder
);

  logic [10:0] split [64];

  for (genvar r = 0; r < 64; r++) begin : g_table
    assign split[r] = {8'(13 * (r / 5)), 3'(r % 5)};
  end

  assign block_slot = split[row][10:3];
  assign remainder = split[row][2:0];

endmodule
