// Shot intake. Records pass a two-entry skid buffer and four stages of weighted area, and
// are kept or dropped at the head; a kept shot adds its area into its pixel's 40-bit sum in
// one of four regfiles (two row pairs of even and odd columns). A row pair closes when a shot
// of a later row reaches the head, is flushed to the map once its last write has landed, and
// only then takes a new row, so a shot that needs a pair still held waits at the head and
// everything behind it holds.
module intake
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,

  // shot port
  input  logic         shot_valid,
  output logic         shot_ready,
  input  logic [63:0]  shot_data,

  // frame
  input  logic         frame_start,
  input  logic [1:0]   cfg_tiles_minus_one,
  input  logic [5:0]   cfg_density_shift,
  input  logic [15:0]  cfg_initial_dose,
  output logic         clear_done,
  output logic         intake_done,
  output logic [15:0]  dropped_count,

  // map writes
  output logic         flush_valid,
  output logic [7:0]   flush_row,
  output logic [4:0]   flush_word,
  output logic [255:0] flush_data
);

  localparam logic [6:0] FILE_LAST = 7'(MAP_PIXELS / 2 - 1);

  // frame constants
  logic [39:0] overflow_mask;
  logic [7:0]  map_side;
  logic [4:0]  last_word;
  logic [6:0]  last_address;
  logic [5:0]  density_shift;
  logic [15:0] initial_dose;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      density_shift <= cfg_density_shift;
      initial_dose <= cfg_initial_dose;
      overflow_mask <= {40{1'b1}} << (7'd16 + 7'(cfg_density_shift));
      case (cfg_tiles_minus_one)
        2'd0: begin
          map_side <= 8'd44;
          last_word <= 5'd5;
          last_address <= 7'd23;
        end
        2'd1: begin
          map_side <= 8'd88;
          last_word <= 5'd10;
          last_address <= 7'd43;
        end
        2'd2: begin
          map_side <= 8'd132;
          last_word <= 5'd16;
          last_address <= 7'd67;
        end
        default: begin
          map_side <= 8'd176;
          last_word <= 5'd21;
          last_address <= 7'd87;
        end
      endcase
    end
  end

  // clear all four regfiles after reset
  logic       clearing;
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
      clear_done <= 1'b0;
    end
    else begin
      if (clear_address == FILE_LAST)
        clearing <= 1'b0;
      if (clearing)
        clear_address <= clear_address + 7'd1;
      clear_done <= !clearing;
    end
  end

  // port and weighted area
  logic        advance;
  logic        port_valid;
  logic [56:0] port_data;
  logic        head_valid;
  logic [7:0]  head_row;
  logic [7:0]  head_column;
  logic        head_end;
  logic [39:0] head_area;
  logic        head_take;

  shot_skid u_skid (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .open_port  (frame_start && clear_done),
    .shot_valid (shot_valid),
    .shot_ready (shot_ready),
    .shot_data  (shot_data),
    .advance    (advance),
    .port_valid (port_valid),
    .port_data  (port_data)
  );

  shot_area u_area (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .advance     (advance),
    .in_valid    (port_valid),
    .in_data     (port_data),
    .head_valid  (head_valid),
    .head_row    (head_row),
    .head_column (head_column),
    .head_end    (head_end),
    .head_area   (head_area)
  );

  assign advance = !head_valid || head_take;

  // frame state
  logic       frame_active;
  logic       ended;
  logic       has_open;
  logic       closed;
  logic [7:0] open_row;
  logic       row_opened;
  logic [1:0] pair_owned;
  logic [1:0] pair_pending;
  logic [1:0] pair_settling;
  logic [7:0] pair_row [2];
  logic [1:0] drained;
  logic [1:0] flush_request;
  logic [1:0] flush_release;
  logic       all_written;

  // decision at the head
  logic head_live;
  logic drop;
  logic same_row;
  logic new_row;
  logic can_open;
  logic opening;
  logic closing;

  assign head_live = head_valid && frame_active && !ended;
  assign drop = head_row < open_row || head_row >= map_side || head_column >= map_side;
  assign same_row = has_open && !closed && head_row == open_row;
  assign new_row = !drop && !same_row;
  assign can_open = !pair_owned[head_row[0]] && !pair_pending[head_row[0]] && !pair_settling[head_row[0]];
  assign head_take = head_live && (drop || same_row || can_open);
  assign opening = head_take && new_row;
  assign closing = has_open && !closed && (ended || (head_live && new_row));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frame_active <= 1'b0;
      ended <= 1'b0;
      intake_done <= 1'b0;
    end
    else begin
      intake_done <= frame_active && !intake_done && ended && pair_owned == 2'b00 && pair_pending == 2'b00
                     && all_written;
      if (frame_start) begin
        frame_active <= 1'b1;
        ended <= 1'b0;
      end
      else if (intake_done) begin
        frame_active <= 1'b0;
      end
      else if (head_take && head_end) begin
        ended <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n || frame_start) begin
      has_open <= 1'b0;
      closed <= 1'b0;
      open_row <= 8'd0;
      row_opened <= 1'b0;
    end
    else begin
      row_opened <= opening;
      if (opening) begin
        has_open <= 1'b1;
        closed <= 1'b0;
        open_row <= head_row;
      end
      else if (closing) begin
        closed <= 1'b1;
      end
    end
  end

  // Row pairs: owned by the open row, then pending until their flush has read them. The
  // pair stays closed one cycle more, so that a new row's first read cannot meet the zero
  // write of the last address on the same edge.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pair_owned <= 2'b00;
      pair_pending <= 2'b00;
      pair_settling <= 2'b00;
    end
    else begin
      pair_settling <= flush_release;
      for (int pair = 0; pair < 2; pair++) begin
        if (opening && head_row[0] == pair[0])
          pair_owned[pair] <= 1'b1;
        else if (closing && open_row[0] == pair[0])
          pair_owned[pair] <= 1'b0;
        if (closing && open_row[0] == pair[0])
          pair_pending[pair] <= 1'b1;
        else if (flush_release[pair])
          pair_pending[pair] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening)
      pair_row[head_row[0]] <= head_row;
  end

  // Dropped shots. The drop is registered beside the head before it is
  // counted, because the counter stands by the ring crossing that reads it;
  // the count follows a cycle late.
  logic drop_taken;

  always_ff @(posedge clk) begin
    if (!core_reset_n || frame_start)
      drop_taken <= 1'b0;
    else
      drop_taken <= head_take && drop;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n || frame_start)
      dropped_count <= 16'd0;
    else if (drop_taken && dropped_count != 16'hFFFF)
      dropped_count <= dropped_count + 16'd1;
  end

  // the regfile read address loads on the edge that takes the shot from the head
  logic        access_valid;
  logic [7:0]  access_row;
  logic [7:0]  access_column;
  logic [39:0] access_area;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      access_valid <= 1'b0;
    else
      access_valid <= head_take && !drop;
  end

  always_ff @(posedge clk) begin
    access_row <= head_row;
    access_column <= head_column;
    access_area <= head_area;
  end

  // at the read edge
  logic        read_valid;
  logic [7:0]  read_row;
  logic [7:0]  read_column;
  logic [39:0] read_area;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    read_row <= access_row;
    read_column <= access_column;
    read_area <= access_area;
  end

  // accumulate loop
  logic [39:0] file_data [4];
  logic        add_valid;
  logic [7:0]  add_row;
  logic [7:0]  add_column;
  logic [39:0] write_data [2];

  accumulate_loop u_loop (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_column (read_column),
    .read_area   (read_area),
    .file_data   (file_data),
    .add_valid   (add_valid),
    .add_row     (add_row),
    .add_column  (add_column),
    .write_data  (write_data)
  );

  // a pair is drained once its last shot has reached the sum stage
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      drained[pair] = !(access_valid && access_row[0] == pair[0])
                      && !(read_valid && read_row[0] == pair[0])
                      && !(add_valid && add_row[0] == pair[0]);
    end
  end

  assign flush_request = pair_pending & drained;

  // flush and rows without shots
  logic       issue_valid;
  logic       issue_pair;
  logic [6:0] issue_address;
  logic       clean_valid;
  logic       clean_pair;
  logic [6:0] clean_address;

  row_flush u_flush (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .frame_start    (frame_start),
    .map_side       (map_side),
    .last_word      (last_word),
    .last_address   (last_address),
    .density_shift  (density_shift),
    .overflow_mask  (overflow_mask),
    .initial_dose   (initial_dose),
    .ended          (ended),
    .has_open       (has_open),
    .open_row       (open_row),
    .row_opened     (row_opened),
    .flush_request  (flush_request),
    .pair_row       (pair_row),
    .flush_release  (flush_release),
    .issue_valid    (issue_valid),
    .issue_pair     (issue_pair),
    .issue_address  (issue_address),
    .clean_valid    (clean_valid),
    .clean_pair     (clean_pair),
    .clean_address  (clean_address),
    .file_data      (file_data),
    .flush_valid    (flush_valid),
    .flush_row      (flush_row),
    .flush_word     (flush_word),
    .flush_data     (flush_data),
    .all_written    (all_written)
  );

  // regfile input registers
  logic [1:0] read_enable [2];
  logic [6:0] read_address [2];
  logic [1:0] write_enable [2];
  logic [6:0] write_address [2];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int pair = 0; pair < 2; pair++) begin
        read_enable[pair] <= 2'b00;
        write_enable[pair] <= 2'b00;
      end
    end
    else begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int side = 0; side < 2; side++) begin
          read_enable[pair][side] <= (issue_valid && issue_pair == pair[0])
                                     || (head_take && !drop && head_row[0] == pair[0]
                                         && head_column[0] == side[0]);
          write_enable[pair][side] <= clearing
                                      || (clean_valid && clean_pair == pair[0])
                                      || (add_valid && add_row[0] == pair[0] && add_column[0] == side[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (issue_valid && issue_pair == pair[0])
        read_address[pair] <= issue_address;
      else
        read_address[pair] <= head_column[7:1];
      if (clearing)
        write_address[pair] <= clear_address;
      else if (clean_valid && clean_pair == pair[0])
        write_address[pair] <= clean_address;
      else
        write_address[pair] <= add_column[7:1];
    end
  end

  // regfiles: index {row parity, column parity}
  logic [63:0] file_read [4];

  for (genvar file = 0; file < 4; file++) begin : g_file
    regfile_128x64 u_file (
      .clk           (clk),
      .read_enable   (read_enable[file / 2][file % 2]),
      .read_address  (read_address[file / 2]),
      .read_data     (file_read[file]),
      .write_enable  (write_enable[file / 2][file % 2]),
      .write_address (write_address[file / 2]),
      .write_data    ({24'd0, write_data[file / 2]})
    );

    always_ff @(posedge clk) begin
      file_data[file] <= file_read[file][39:0];
    end
  end

endmodule
