// Streams one tile from a quadrant's map macros to its engine, two pixels a
// beat in tile raster order. One word is fetched at a time into the macro's
// read register and moves into the quadrant's write data register, idle in the
// tile pass, as the previous word's last beat leaves, so a run of full words
// goes out at a beat a cycle. pixel_hold stops the beats at once; the engine
// allows eight.
module tile_reader (
  input  logic            clk,
  input  logic            reset_n,

  // tile control
  input  logic            tile_begin,
  input  logic            tile_row_index,
  input  logic            tile_column_index,
  output logic            busy,

  // macro reads
  output logic            read_request,
  output logic [1:0]      read_macro,
  output logic [7:0]      read_address,
  output logic            stream_load,
  output logic [1:0]      stream_macro,
  input  logic [255:0]    stream,

  // engine pixel port
  input  logic            pixel_hold,
  output logic            tile_start,
  output logic            pixel_valid,
  output logic [63:0]     pixel_data
);

  localparam logic [5:0] LAST_ROW = 6'd43;
  localparam logic [2:0] LAST_WORD = 3'd5;

  // fetch position
  logic       issuing;
  logic       right_tile;
  logic [5:0] row;
  logic [2:0] word;
  logic [7:0] next_address;

  // fetch tags: address registered, macro read, data in the read register
  logic       fetch_1;
  logic       fetch_2;
  logic       fetch_3;
  logic [1:0] macro_1;
  logic [1:0] macro_2;
  logic [1:0] macro_3;
  logic [1:0] first_1;
  logic [1:0] first_2;
  logic [1:0] first_3;
  logic [1:0] last_1;
  logic [1:0] last_2;
  logic [1:0] last_3;

  // the word in the stream register
  logic         emit_valid;
  logic [1:0]   emit_place;
  logic [1:0]   emit_last;
  logic         send;
  logic         finishing;
  logic         transfer;

  assign send = emit_valid && !pixel_hold;
  assign finishing = send && (emit_place == emit_last);
  assign transfer = fetch_3 && (!emit_valid || finishing);
  assign read_request = issuing && !fetch_1 && !fetch_2 && !fetch_3;
  assign read_macro = row[1:0];
  assign read_address = next_address;

  // a left tile ends each row with half a word, a right tile starts with one
  always_ff @(posedge clk) begin
    if (read_request) begin
      macro_1 <= row[1:0];
      first_1 <= (right_tile && word == 3'd0) ? 2'd2 : 2'd0;
      last_1 <= (!right_tile && word == LAST_WORD) ? 2'd1 : 2'd3;
    end
    macro_2 <= macro_1;
    first_2 <= first_1;
    last_2 <= last_1;
    if (fetch_2) begin
      macro_3 <= macro_2;
      first_3 <= first_2;
      last_3 <= last_2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      fetch_3 <= 1'b0;
      tile_start <= 1'b0;
    end
    else begin
      tile_start <= tile_begin;
      fetch_1 <= read_request;
      fetch_2 <= fetch_1;
      fetch_3 <= fetch_2 || (fetch_3 && !transfer);
      if (tile_begin) begin
        issuing <= 1'b1;
      end
      else if (read_request && row == LAST_ROW && word == LAST_WORD) begin
        issuing <= 1'b0;
      end
    end
  end

  // walk the tile's rows, six words a row; four rows share their words'
  // addresses, one macro each
  always_ff @(posedge clk) begin
    if (tile_begin) begin
      right_tile <= tile_column_index;
      row <= 6'd0;
      word <= 3'd0;
      next_address <= (tile_row_index ? 8'd121 : 8'd0) + (tile_column_index ? 8'd5 : 8'd0);
    end
    else if (read_request) begin
      if (word == LAST_WORD) begin
        word <= 3'd0;
        row <= row + 6'd1;
        next_address <= (row[1:0] == 2'd3) ? next_address + 8'd6 : next_address - 8'd5;
      end
      else begin
        word <= word + 3'd1;
        next_address <= next_address + 8'd1;
      end
    end
  end

  // emit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      emit_valid <= 1'b0;
    end
    else begin
      if (transfer) begin
        emit_valid <= 1'b1;
      end
      else if (finishing) begin
        emit_valid <= 1'b0;
      end
    end
  end

  assign stream_load = transfer;
  assign stream_macro = macro_3;

  always_ff @(posedge clk) begin
    if (transfer) begin
      emit_place <= first_3;
      emit_last <= last_3;
    end
    else if (send) begin
      emit_place <= emit_place + 2'd1;
    end
  end

  // beats go out through the engine port's own register stage
  assign pixel_valid = send;
  assign pixel_data = stream[64 * emit_place +: 64];

  assign busy = issuing || fetch_1 || fetch_2 || fetch_3 || emit_valid;

  // Assertions judge nothing before the first reset, because the flops that they
  // read hold their start values until then. The flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  begin_when_idle : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) tile_begin |-> !busy);

endmodule
