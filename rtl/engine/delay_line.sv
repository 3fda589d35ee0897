// Plain shift register of DEPTH stages, no reset
module delay_line #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk) begin
    stages[0] <= data_in;
    for (int k = 1; k < DEPTH; k++) begin
      stages[k] <= stages[k-1];
    end
  end

  assign data_out = stages[DEPTH-1];

endmodule
