module fec
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // shots
  input  logic                   shot_valid,
  output logic                   shot_ready,
  input  logic [63:0]            shot_data,

  // dose factors
  output logic                   dose_valid,
  input  logic                   dose_ready,
  output logic [63:0]            dose_data,

  // register ring
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
