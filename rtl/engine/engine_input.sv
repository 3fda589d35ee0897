// Pixel input: two pixels a beat become x = (dose * density) >> 17 in two
// multiply stages, and every two beats four points of a row are written to
// buffer A as one word (row i, columns 4m to 4m + 3 in macro m / 4, word
// 4i + m mod 4). Pass 1 reads A at the same time and has priority, so a word
// that meets one of its reads waits one cycle in a pending register.
module engine_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         loading,
  input  logic         pixel_valid,
  input  logic [63:0]  pixel_data,

  input  logic [3:0]   busy_macros,
  output logic         load_request,
  output logic [1:0]   load_macro,
  output logic [7:0]   load_address,
  output logic [127:0] load_data,

  output logic [5:0]   rows_loaded,
  output logic         last_beat
);

  localparam int BEATS = 22;
  localparam int ROWS = 44;

  // beat position
  logic       accept;
  logic [4:0] beat;
  logic [5:0] row;
  logic [4:0] beat_q;
  logic [5:0] row_q;

  assign accept = pixel_valid & (start | loading);
  assign beat = start ? 5'd0 : beat_q;
  assign row = start ? 6'd0 : row_q;
  assign last_beat = accept && beat == 5'(BEATS - 1) && row == 6'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 5'd0;
      row_q <= 6'd0;
    end
    else if (accept) begin
      if (beat == 5'(BEATS - 1)) begin
        beat_q <= 5'd0;
        row_q <= (row == 6'(ROWS - 1)) ? 6'd0 : row + 6'd1;
      end
      else begin
        beat_q <= beat + 5'd1;
        row_q <= row;
      end
    end
  end

  // multiply in two stages, x = product >> 17
  logic             point_valid_q;
  logic [4:0]       point_beat_q;
  logic [5:0]       point_row_q;
  logic             product_valid_q;
  logic [4:0]       product_beat_q;
  logic [5:0]       product_row_q;
  logic [1:0][14:0] point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      point_valid_q <= 1'b0;
    end
    else begin
      product_valid_q <= accept;
      point_valid_q <= product_valid_q;
    end
    product_beat_q <= beat;
    product_row_q <= row;
    point_beat_q <= product_beat_q;
    point_row_q <= product_row_q;
  end

  for (genvar k = 0; k < 2; k++) begin : g_pixel
    logic [31:0] product;

    multiplier_16x16 #(.SIGNED(1'b0)) u_multiply (
      .clk     (clk),
      .a       (pixel_data[32*k +: 16]),
      .b       (pixel_data[32*k+16 +: 16]),
      .product (product)
    );

    assign point[k] = product[31:17];
  end

  // word assembly
  logic [29:0]  half_q;
  logic         word_ready;
  logic [59:0]  points;
  logic [59:0]  word;
  logic [1:0]   word_macro;
  logic [7:0]   word_address;
  logic         pending_q;
  logic [59:0]  pending_points_q;
  logic [1:0]   pending_macro_q;
  logic [7:0]   pending_address_q;

  assign word_ready = point_valid_q & point_beat_q[0];
  assign points = {point[1], point[0], half_q};
  assign word_macro = point_beat_q[4:3];
  assign word_address = {point_row_q, point_beat_q[2:1]};

  always_ff @(posedge clk) begin
    if (point_valid_q && !point_beat_q[0]) begin
      half_q <= {point[1], point[0]};
    end
  end

  always_comb begin
    load_request = 1'b0;
    load_macro = word_macro;
    load_address = word_address;
    word = points;
    if (pending_q) begin
      load_macro = pending_macro_q;
      load_address = pending_address_q;
      word = pending_points_q;
      load_request = !busy_macros[pending_macro_q];
    end
    else if (word_ready) begin
      load_request = !busy_macros[word_macro];
    end
  end

  // four points, imaginary parts 0
  for (genvar k = 0; k < 4; k++) begin : g_point
    assign load_data[32*k +: 32] = {17'd0, word[15*k +: 15]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end
    else if (pending_q) begin
      pending_q <= !load_request;
    end
    else begin
      pending_q <= word_ready & !load_request;
    end
    if (!pending_q && word_ready) begin
      pending_points_q <= points;
      pending_macro_q <= word_macro;
      pending_address_q <= word_address;
    end
  end

  // rows are complete once their word 10 is written
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rows_loaded <= 6'd0;
    end
    else if (load_request && load_address[1:0] == 2'd2 && load_macro == 2'd2) begin
      rows_loaded <= rows_loaded + 6'd1;
    end
  end

  // Assertions judge nothing before the first reset, because the flops that they read
  // hold their start values until then. Those start values can also hold the registered
  // reset low for a few cycles before the pin ever falls, so only a reset of eight cycles
  // counts (the pin's shortest is 64). The flags drive no logic, so synthesis drops them.
  bit [2:0] reset_cycles = 3'd0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // a pending word is written before the next one is complete
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pending_q && word_ready))
      else $error("engine input: word lost behind a pending one");
    end
  end

endmodule
