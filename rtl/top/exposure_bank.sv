// One exposure macro. A read-add-write reads the word, adds the group of eight
// pixels into the addressed half with saturation and writes the word back three
// cycles after the read, and the bank takes nothing else until then, so each
// word's update is atomic. Clear writes and dose-pass reads share the port.
module exposure_bank (
  input  logic         clk,
  input  logic         reset_n,

  // read-add-write
  input  logic         issue,
  input  logic [7:0]   issue_word,
  input  logic         issue_half,
  input  logic [3:0]   issue_mask,
  input  logic [127:0] issue_data,
  output logic         busy,

  // clear and dose-pass reads
  input  logic         clear_write,
  input  logic [7:0]   clear_word,
  input  logic         dose_read,
  input  logic [7:0]   dose_word,
  output logic [255:0] read_data
);

  // macro input registers
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic [255:0] macro_data;

  // read-add-write progress
  logic         reading;
  logic         landing;
  logic         adding;
  logic         read_landing;
  logic         pending_half;
  logic [3:0]   pending_mask;
  logic [127:0] pending_data;

  assign busy = reading || landing || adding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      landing <= 1'b0;
      adding <= 1'b0;
      enable <= 1'b0;
      write <= 1'b0;
      read_landing <= 1'b0;
    end
    else begin
      reading <= issue;
      landing <= reading;
      adding <= landing;
      enable <= issue || adding || clear_write || dose_read;
      write <= adding || clear_write;
      read_landing <= enable && !write;
    end
  end

  // the address stays put from the read to the write back
  always_ff @(posedge clk) begin
    if (clear_write) begin
      address <= clear_word;
    end
    else if (dose_read) begin
      address <= dose_word;
    end
    else if (issue) begin
      address <= issue_word;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_half <= issue_half;
      pending_mask <= issue_mask;
      pending_data <= issue_data;
    end
  end

  // saturating add into the addressed half
  logic [255:0] sum;
  logic [16:0]  pixel_sum [16];

  always_comb begin
    sum = read_data;
    for (int i = 0; i < 16; i++) begin
      pixel_sum[i] = {1'b0, read_data[16 * i +: 16]} + {1'b0, pending_data[16 * (i % 8) +: 16]};
      if (((i / 8) == int'(pending_half)) && pending_mask[(i % 8) / 2]) begin
        sum[16 * i +: 16] = pixel_sum[i][16] ? 16'hFFFF : pixel_sum[i][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      write_data <= 256'd0;
    end
    else if (adding) begin
      write_data <= sum;
    end
  end

  sram_256x256 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  always_ff @(posedge clk) begin
    if (read_landing) begin
      read_data <= macro_data;
    end
  end

  one_user : assert property (@(posedge clk) disable iff (!reset_n) $onehot0({issue, adding, clear_write, dose_read}));
  idle_issue : assert property (@(posedge clk) disable iff (!reset_n) issue |-> !busy);

endmodule
