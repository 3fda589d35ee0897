// Exposure row as quotient and remainder by five
module row_split (
  input  logic [7:0] row,
  output logic [5:0] quotient,
  output logic [2:0] remainder
);

  logic [15:0] scaled;
  logic [7:0]  multiple;

  // 205 / 1024 is exact for rows 0 to 255
  assign scaled = row * 16'd205;
  assign quotient = scaled[15:10];
  assign multiple = {quotient, 2'b00} + {2'b00, quotient};
  assign remainder = 3'(row - multiple);

endmodule
