// One exposure macro. A read-add-write reads the word, adds the group of eight
// pixels into the addressed half with saturation and writes the word back three
// cycles after the read, and the bank takes nothing else until then, so each
// word's update is atomic. One register takes the read word, holds the sum and
// drives the write data. Clear writes and dose-pass reads share the port.
module exposure_bank (
  input  logic         clk,
  input  logic         reset_n,

  // read-add-write
  input  logic         issue,
  input  logic [7:0]   issue_word,
  input  logic         issue_half,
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
  logic [255:0] macro_data;

  // clear, a cycle after the side asks for it
  logic         clearing;
  logic [7:0]   clearing_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b0;
    end
    else begin
      clearing <= clear_write;
    end
  end

  always_ff @(posedge clk) begin
    clearing_word <= clear_word;
  end

  // read-add-write progress
  logic         reading;
  logic         landing;
  logic         adding;
  logic         read_landing;
  logic         pending_half;
  logic [127:0] pending_data;

  // a new read may go out in the cycle of the write back
  assign busy = reading || landing;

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
      enable <= issue || adding || clearing || dose_read;
      write <= adding || clearing;
      read_landing <= enable && !write;
    end
  end

  // the address stays put from the read to the write back
  always_ff @(posedge clk) begin
    if (clearing) begin
      address <= clearing_word;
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
      pending_data <= issue_data;
    end
  end

  // saturating add into the addressed half; absent pixels add zero. Each
  // pixel adds its bytes apart and picks the high byte by the low carry, which
  // keeps the sum to an eight-bit carry chain.
  logic [255:0] sum;
  logic [8:0]   low_sum [16];
  logic [8:0]   high_sum [16];
  logic [8:0]   high_carried [16];
  logic [8:0]   high_pick [16];

  always_comb begin
    sum = read_data;
    for (int i = 0; i < 16; i++) begin
      low_sum[i] = {1'b0, read_data[16 * i +: 8]} + {1'b0, pending_data[16 * (i % 8) +: 8]};
      high_sum[i] = {1'b0, read_data[16 * i + 8 +: 8]} + {1'b0, pending_data[16 * (i % 8) + 8 +: 8]};
      high_carried[i] = {1'b0, read_data[16 * i + 8 +: 8]} + {1'b0, pending_data[16 * (i % 8) + 8 +: 8]} + 9'd1;
      high_pick[i] = low_sum[i][8] ? high_carried[i] : high_sum[i];
      if ((i / 8) == int'(pending_half)) begin
        sum[16 * i +: 16] = high_pick[i][8] ? 16'hFFFF : {high_pick[i][7:0], low_sum[i][7:0]};
      end
    end
  end

  sram_256x256 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (read_data),
    .read_data  (macro_data)
  );

  always_ff @(posedge clk) begin
    if (clearing) begin
      read_data <= 256'd0;
    end
    else if (adding) begin
      read_data <= sum;
    end
    else if (read_landing) begin
      read_data <= macro_data;
    end
  end

  one_user : assert property (@(posedge clk) disable iff (!reset_n) $onehot0({issue, adding, clearing, dose_read}));
  idle_issue : assert property (@(posedge clk) disable iff (!reset_n) issue |-> !reading && !landing && !adding);

endmodule
