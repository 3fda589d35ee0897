// Read side of the passes. Each 32-cycle slot issues one transform: the reads
// of its slot times t, in the order and from the macros that the pass's layout
// gives, then three cycles later the selection of the two lanes' points from the
// read data registers and the block shift into the pipe's input registers. Pass 1
// slots wait for their pixel row; all other slots follow each other directly.
module engine_read (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic [1:0]             pass,
  input  logic [3:0]             read_shift,
  input  logic [5:0]             rows_loaded,

  output logic [1:0]             read_request,
  output logic [1:0]             read_buffer,
  output logic [1:0][1:0]        read_macro,
  output logic [1:0][7:0]        read_address,
  output logic [3:0]             busy_macros,
  input  logic [1:0][3:0][127:0] read_data,

  output logic [4:0]             phase,
  output logic                   issue_valid,
  output logic [31:0]            upper,
  output logic [31:0]            lower
);

  localparam logic [1:0] PASS_ROWS = 2'd0;
  localparam logic [1:0] PASS_COLUMNS = 2'd1;
  localparam logic [1:0] PASS_INVERSE_COLUMNS = 2'd2;
  localparam int READ_STAGES = 3;

  // slot sequencing
  logic [4:0] time_q;
  logic [6:0] vector_q;
  logic       started_q;
  logic       slot_valid_q;
  logic [6:0] vectors;
  logic       go;
  logic       valid;

  assign vectors = (pass == PASS_ROWS) ? 7'd44 : 7'd64;
  assign go = vector_q < vectors && (pass != PASS_ROWS || 7'(rows_loaded) > vector_q);
  assign valid = (time_q == 5'd0) ? go : slot_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      time_q <= 5'd0;
      vector_q <= 7'd0;
      started_q <= 1'b0;
      slot_valid_q <= 1'b0;
    end
    else begin
      if (started_q || go) begin
        time_q <= time_q + 5'd1;
        started_q <= 1'b1;
      end
      if (time_q == 5'd0) begin
        slot_valid_q <= go;
      end
      if (valid && time_q == 5'd31) begin
        vector_q <= vector_q + 7'd1;
      end
    end
  end

  assign phase = time_q;
  assign issue_valid = valid;

  // requests and lane selection per pass
  logic [5:0]  tile_row;
  logic        zero_lower;
  logic        select_buffer;
  logic [1:0]  upper_macro;
  logic [1:0]  upper_slot;
  logic [1:0]  lower_macro;
  logic [1:0]  lower_slot;

  assign tile_row = vector_q[5:0] + 6'd54;

  always_comb begin
    read_request = 2'b00;
    read_buffer = 2'b00;
    read_macro[0] = {1'b0, time_q[4]};
    read_macro[1] = 2'd2;
    read_address[0] = {time_q[3:0], vector_q[3:0]};
    read_address[1] = {time_q[3:0], vector_q[3:0]};
    select_buffer = 1'b0;
    upper_macro = {1'b0, time_q[4]};
    upper_slot = vector_q[5:4];
    lower_macro = 2'd2;
    lower_slot = vector_q[5:4];
    zero_lower = time_q >= 5'd12;
    case (pass)
      PASS_ROWS: begin
        // row i, columns t and t + 32: word 4i + t / 4, held four cycles
        read_request[0] = valid && time_q[1:0] == 2'd0;
        read_request[1] = valid && time_q[1:0] == 2'd0 && time_q < 5'd12;
        read_address[0] = {vector_q[5:0], time_q[3:2]};
        read_address[1] = {vector_q[5:0], time_q[3:2]};
        upper_slot = time_q[1:0];
        lower_slot = time_q[1:0];
      end
      PASS_COLUMNS: begin
        // column j, rows t and t + 32 of the row-major layout
        read_request[0] = valid;
        read_request[1] = valid && time_q < 5'd12;
        read_buffer = 2'b11;
        select_buffer = 1'b1;
      end
      PASS_INVERSE_COLUMNS: begin
        // column j, rows t and t + 32 share one word of the column-major layout
        read_request[0] = valid;
        read_macro[0] = vector_q[5:4];
        read_address[0] = {vector_q[3:0], time_q[3:0]};
        upper_macro = vector_q[5:4];
        upper_slot = {1'b0, time_q[4]};
        lower_macro = vector_q[5:4];
        lower_slot = {1'b1, time_q[4]};
        zero_lower = 1'b0;
      end
      default: begin
        // row i, columns t and t + 32 of the column-major layout
        read_request = {valid, valid};
        read_buffer = 2'b11;
        read_macro[1] = {1'b1, time_q[4]};
        read_address[0] = {time_q[3:0], tile_row[3:0]};
        read_address[1] = {time_q[3:0], tile_row[3:0]};
        select_buffer = 1'b1;
        lower_macro = {1'b1, time_q[4]};
        upper_slot = tile_row[5:4];
        lower_slot = tile_row[5:4];
        zero_lower = 1'b0;
      end
    endcase
  end

  for (genvar m = 0; m < 4; m++) begin : g_busy
    assign busy_macros[m] = (read_request[0] && !read_buffer[0] && read_macro[0] == 2'(m))
                            || (read_request[1] && !read_buffer[1] && read_macro[1] == 2'(m));
  end

  // selection follows the read by three cycles
  logic [READ_STAGES-1:0][9:0] select_q;
  logic [9:0]                  select;

  always_ff @(posedge clk) begin
    select_q[0] <= {select_buffer, upper_macro, upper_slot, lower_macro, lower_slot, zero_lower};
    for (int k = 1; k < READ_STAGES; k++) begin
      select_q[k] <= select_q[k-1];
    end
  end

  assign select = select_q[READ_STAGES-1];

  logic [127:0] upper_word;
  logic [127:0] lower_word;
  logic [31:0]  upper_point;
  logic [31:0]  lower_point;

  assign upper_word = read_data[select[9]][select[8:7]];
  assign lower_word = read_data[select[9]][select[4:3]];
  assign upper_point = upper_word[32*select[6:5] +: 32];
  assign lower_point = select[0] ? 32'd0 : lower_word[32*select[2:1] +: 32];

  // block shift of the previous pass
  always_ff @(posedge clk) begin
    upper <= {upper_point[31:16] << read_shift, upper_point[15:0] << read_shift};
    lower <= {lower_point[31:16] << read_shift, lower_point[15:0] << read_shift};
  end

endmodule
