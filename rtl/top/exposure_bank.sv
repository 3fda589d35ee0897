// One exposure macro. A read-add-write reads the word, adds the group of eight
// pixels into the addressed half with saturation and writes the word back three
// cycles after the read, and the bank takes nothing else until then, so each
// word's update is atomic. One register takes the read word, holds the sum and
// drives the write data. Clear writes and dose-pass reads share the port. The
// wide registers sit behind clock gates, as they load only a few cycles an
// operation.
module exposure_bank (
  input  logic         clk,
  input  logic         scan_en,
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
  input  logic         dose_half,
  output logic [127:0] group_data
);

  // macro input registers
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] macro_data;
  logic [255:0] word_data;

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
  logic         half;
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

  // the half that is added to, or that a dose read asked for
  always_ff @(posedge clk) begin
    if (issue || dose_read) begin
      half <= issue ? issue_half : dose_half;
    end
  end

  // request data, gated: it loads once an operation
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    pending_data <= issue_data;
  end

  // saturating add of the eight pixels into the addressed half
  logic [127:0] sum;
  logic [16:0]  pixel_sum [8];

  assign group_data = half ? word_data[255:128] : word_data[127:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pixel_sum[i] = {1'b0, group_data[16 * i +: 16]} + {1'b0, pending_data[16 * i +: 16]};
      sum[16 * i +: 16] = pixel_sum[i][16] ? 16'hFFFF : pixel_sum[i][15:0];
    end
  end

  sram_256x256 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (word_data),
    .read_data  (macro_data)
  );

  // The word register loads a read, a sum into one half or a clear; each half
  // has its own gate, so the other half of a sum holds without a multiplexer.
  logic [1:0] word_clk;

  for (genvar h = 0; h < 2; h++) begin : g_half
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (clearing || read_landing || (adding && half == 1'(h)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[h])
    );

    always_ff @(posedge word_clk[h]) begin
      if (clearing) begin
        word_data[128 * h +: 128] <= 128'd0;
      end
      else if (adding) begin
        word_data[128 * h +: 128] <= sum;
      end
      else begin
        word_data[128 * h +: 128] <= macro_data[128 * h +: 128];
      end
    end
  end

  // Assertions judge nothing before the first reset, because the flops that they read
  // hold their start values until then. Those start values can also hold the registered
  // reset low for a few cycles before the pin ever falls, so only a reset of eight cycles
  // counts (the pin's shortest is 64). The flags drive no logic, so synthesis drops them.
  bit [2:0] reset_cycles = 3'd0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  one_user : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) $onehot0({issue, adding, clearing, dose_read}));
  idle_issue : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) issue |-> !reading && !landing && !adding);

endmodule
