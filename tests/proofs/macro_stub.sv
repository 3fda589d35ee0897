// The exposure macro without its contents, for proofs of control: its read data is free in
// every cycle.
module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);
endmodule
