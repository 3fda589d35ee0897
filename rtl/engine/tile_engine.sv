module tile_engine
  import fec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  // tile control
  input  logic                          tile_start,
  output logic                          tile_done,
  output logic                          idle,

  // pixels in, two a beat
  input  logic                          pixel_valid,
  input  logic [63:0]                   pixel_data,
  output logic                          pixel_hold,

  // kernel coefficient writes
  input  logic                          kernel_valid,
  input  logic [10:0]                   kernel_index,
  input  logic [15:0]                   kernel_value,

  // exposure contributions out, two a beat
  output logic                          out_valid,
  output logic [31:0]                   out_data,
  output logic [5:0]                    out_row,
  output logic [4:0]                    out_pair,
  input  logic                          out_hold
);

endmodule
