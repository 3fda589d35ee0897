// Top-side register stage of one tile engine's ports
module engine_port (
  input  logic        clk,
  input  logic        reset_n,

  // from the top's logic
  input  logic        tile_start_in,
  input  logic        pixel_valid_in,
  input  logic [63:0] pixel_data_in,
  input  logic        kernel_valid_in,
  input  logic [10:0] kernel_index_in,
  input  logic [15:0] kernel_value_in,
  input  logic        out_hold_in,

  // to the top's logic
  output logic        tile_done_out,
  output logic        idle_out,
  output logic        pixel_hold_out,
  output logic        out_valid_out,
  output logic [31:0] out_data_out,
  output logic [5:0]  out_row_out,
  output logic [4:0]  out_pair_out,

  // engine side
  output logic        tile_start,
  output logic        pixel_valid,
  output logic [63:0] pixel_data,
  output logic        kernel_valid,
  output logic [10:0] kernel_index,
  output logic [15:0] kernel_value,
  output logic        out_hold,
  input  logic        tile_done,
  input  logic        idle,
  input  logic        pixel_hold,
  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic [5:0]  out_row,
  input  logic [4:0]  out_pair
);

  // toward the engine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_start <= 1'b0;
      pixel_valid <= 1'b0;
      kernel_valid <= 1'b0;
      out_hold <= 1'b1;
    end
    else begin
      tile_start <= tile_start_in;
      pixel_valid <= pixel_valid_in;
      kernel_valid <= kernel_valid_in;
      out_hold <= out_hold_in;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= pixel_data_in;
    kernel_index <= kernel_index_in;
    kernel_value <= kernel_value_in;
  end

  // from the engine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_done_out <= 1'b0;
      idle_out <= 1'b0;
      pixel_hold_out <= 1'b1;
      out_valid_out <= 1'b0;
    end
    else begin
      tile_done_out <= tile_done;
      idle_out <= idle;
      pixel_hold_out <= pixel_hold;
      out_valid_out <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data_out <= out_data;
    out_row_out <= out_row;
    out_pair_out <= out_pair;
  end

endmodule
