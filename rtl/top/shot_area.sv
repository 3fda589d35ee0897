// Weighted area of a shot, width x height x dose, exact in 40 bits. Each multiply takes two
// stages, half products and then their sum, because a whole 12 x 12 or 24 x 16 product
// fills a cycle at the slow corner. All four stages hold together with the skid buffer.
module shot_area (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        advance,
  input  logic        in_valid,
  input  logic [56:0] in_data,

  output logic        head_valid,
  output logic [7:0]  head_row,
  output logic [7:0]  head_column,
  output logic        head_end,
  output logic [39:0] head_area
);

  logic [11:0] width;
  logic [11:0] height;

  assign width = in_data[27:16];
  assign height = in_data[39:28];

  // stage valids
  logic half_valid;
  logic product_valid;
  logic scaled_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      head_valid <= 1'b0;
    end
    else if (advance) begin
      half_valid <= in_valid;
      product_valid <= half_valid;
      scaled_valid <= product_valid;
      head_valid <= scaled_valid;
    end
  end

  // width x height, low and high six bits of height
  logic [17:0] half_low;
  logic [17:0] half_high;
  logic [15:0] half_dose;
  logic [16:0] half_place;

  always_ff @(posedge clk) begin
    if (advance) begin
      half_low <= width * height[5:0];
      half_high <= width * height[11:6];
      half_dose <= in_data[55:40];
      half_place <= {in_data[56], in_data[15:0]};
    end
  end

  logic [23:0] product;
  logic [15:0] product_dose;
  logic [16:0] product_place;

  always_ff @(posedge clk) begin
    if (advance) begin
      product <= {6'd0, half_low} + {half_high, 6'd0};
      product_dose <= half_dose;
      product_place <= half_place;
    end
  end

  // times dose, one product for each four bits of dose, so that the sum of
  // four in the last stage carries what a byte-wide product could not
  logic [3:0][27:0] scaled;
  logic [16:0]      scaled_place;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        scaled[k] <= product * product_dose[4 * k +: 4];
      end
      scaled_place <= product_place;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_area <= {12'd0, scaled[0]} + {8'd0, scaled[1], 4'd0} + {4'd0, scaled[2], 8'd0} + {scaled[3], 12'd0};
      head_end <= scaled_place[16];
      head_column <= scaled_place[15:8];
      head_row <= scaled_place[7:0];
    end
  end

endmodule
