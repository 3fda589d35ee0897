// One quadrant of the map: four macros (macro = row mod 4, 11 words a row,
// word = 8 pixels of {density, dose}) with registers on every pin, and the
// users that take turns at them: flush writes, the tile reader, the dose lane's
// read-modify-write and the readout. The frame phases keep the users apart, and
// within the dose pass reads and write-backs fall in different cycles.
module map_quadrant (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            reset_n,

  // flush writes
  input  logic            flush_write,
  input  logic [1:0]      flush_macro,
  input  logic [7:0]      flush_address,
  input  logic [255:0]    flush_data,

  // tiles
  input  logic            tile_begin,
  input  logic            tile_row_index,
  input  logic            tile_column_index,
  input  logic            pixel_hold,
  output logic            tile_start,
  output logic            pixel_valid,
  output logic [63:0]     pixel_data,

  // dose pass
  input  logic            dose_read,
  input  logic            dose_write,
  input  logic [1:0]      dose_macro,
  input  logic [7:0]      dose_address,
  input  logic            dose_load,
  input  logic [1:0]      dose_load_macro,
  input  logic [7:0]      dose_load_mask,
  input  logic            dose_shift,
  output logic            lane_valid,
  output logic [15:0]     lane_density,
  output logic [15:0]     lane_dose,
  input  logic [31:0]     lane_result,

  // readout
  input  logic            readout_read,
  input  logic [1:0]      readout_macro,
  input  logic [7:0]      readout_address,
  input  logic [3:0]      select_macro,
  output logic [127:0]    selected_doses
);

  // macro input registers
  logic [3:0]   enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic [3:0][255:0] macro_data;
  logic [3:0][255:0] read_data;
  logic [3:0]   read_landing;

  // tile reads
  logic         reader_load;
  logic [1:0]   reader_macro_load;
  logic         reader_request;
  logic [1:0] reader_macro;
  logic [7:0] reader_address;

  tile_reader u_reader (
    .clk               (clk),
    .reset_n           (reset_n),
    .tile_begin        (tile_begin),
    .tile_row_index    (tile_row_index),
    .tile_column_index (tile_column_index),
    .busy              (),
    .read_request      (reader_request),
    .read_macro        (reader_macro),
    .read_address      (reader_address),
    .stream_load       (reader_load),
    .stream_macro      (reader_macro_load),
    .stream            (write_data),
    .pixel_hold        (pixel_hold),
    .tile_start        (tile_start),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data)
  );

  // port users
  logic       access;
  logic       access_write;
  logic [1:0] access_macro;
  logic [7:0] access_address;

  always_comb begin
    access = 1'b1;
    access_write = 1'b0;
    access_macro = 2'd0;
    access_address = 8'd0;
    if (flush_write) begin
      access_write = 1'b1;
      access_macro = flush_macro;
      access_address = flush_address;
    end
    else if (dose_write) begin
      access_write = 1'b1;
      access_macro = dose_macro;
      access_address = dose_address;
    end
    else if (dose_read) begin
      access_macro = dose_macro;
      access_address = dose_address;
    end
    else if (reader_request) begin
      access_macro = reader_macro;
      access_address = reader_address;
    end
    else if (readout_read) begin
      access_macro = readout_macro;
      access_address = readout_address;
    end
    else begin
      access = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 4'd0;
      write <= 1'b0;
      read_landing <= 4'd0;
    end
    else begin
      enable <= access ? (4'b0001 << access_macro) : 4'd0;
      write <= access_write;
      read_landing <= write ? 4'd0 : enable;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      address <= access_address;
    end
  end

  // The write data register also holds the word that the tile reader streams
  // to the engine. In the dose pass a read register shifts its word out to the
  // lane a pixel a cycle while the lane's results shift into the write data.
  logic [1:0] lane_macro;
  logic [7:0] lane_mask;

  // the wide registers load behind clock gates rather than hold multiplexers
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (flush_write || reader_load || dose_shift || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (flush_write) begin
      write_data <= flush_data;
    end
    else if (reader_load) begin
      write_data <= read_data[reader_macro_load];
    end
    else begin
      write_data <= {lane_result, write_data[255:32]};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x256 u_sram (
      .clk        (clk),
      .enable     (enable[m]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (macro_data[m])
    );

    logic read_clk;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_landing[m] || (dose_shift && lane_macro == 2'(m)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (read_landing[m]) begin
        read_data[m] <= macro_data[m];
      end
      else begin
        read_data[m] <= {32'd0, read_data[m][255:32]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_mask <= 8'd0;
    end
    else if (dose_load) begin
      lane_mask <= dose_load_mask;
    end
    else begin
      lane_mask <= {1'b0, lane_mask[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (dose_load) begin
      lane_macro <= dose_load_macro;
    end
  end

  assign lane_valid = lane_mask[0];
  assign lane_density = read_data[lane_macro][31:16];
  assign lane_dose = read_data[lane_macro][15:0];

  // doses of the selected read register, zero when none is selected
  always_comb begin
    selected_doses = '0;
    for (int m = 0; m < 4; m++) begin
      for (int p = 0; p < 8; p++) begin
        selected_doses[16 * p +: 16] = selected_doses[16 * p +: 16] | (read_data[m][32 * p +: 16] & {16{select_macro[m]}});
      end
    end
  end

  // Assertions judge nothing before the first reset, because the flops that they
  // read hold their start values until then. The flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_user : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) $onehot0({flush_write, dose_write, dose_read, reader_request, readout_read}));

endmodule
