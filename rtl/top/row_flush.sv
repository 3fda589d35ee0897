// Map writes of the intake. A closed row pair is read two sums a cycle, from column pair 0
// upwards, and each address is written zero on the next edge; the sums become densities
// and every four addresses make one map word. Rows that no shot touched are written as
// zero density in the cycles that carry no flushed word, once no later shot can reach them.
module row_flush
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // frame
  input  logic        frame_start,
  input  logic [7:0]  map_side,
  input  logic [4:0]  last_word,
  input  logic [6:0]  last_address,
  input  logic [5:0]  density_shift,
  input  logic [39:0] overflow_mask,
  input  logic [15:0] initial_dose,
  input  logic        ended,
  input  logic        has_open,
  input  logic [7:0]  open_row,
  input  logic        row_opened,

  // closed row pairs
  input  logic [1:0]  flush_request,
  input  logic [7:0]  pair_row [2],
  output logic [1:0]  flush_release,

  // regfile reads and zero writes
  output logic        issue_valid,
  output logic        issue_pair,
  output logic [6:0]  issue_address,
  output logic        clean_valid,
  output logic        clean_pair,
  output logic [6:0]  clean_address,
  input  logic [39:0] file_data [4],

  // map writes
  output logic        flush_valid,
  output logic [7:0]  flush_row,
  output logic [4:0]  flush_word,
  output logic [255:0] flush_data,

  output logic        all_written
);

  // flush sequencer
  logic       flush_active;
  logic       flush_pair;
  logic [7:0] flush_source_row;
  logic [6:0] flush_address;
  logic       start;
  logic       start_pair;
  logic       last_issue;
  logic [7:0] issue_row;

  assign start = !flush_active && flush_request != 2'b00;

  // the older row goes first when both pairs wait
  always_comb begin
    if (flush_request == 2'b11)
      start_pair = pair_row[1] < pair_row[0];
    else
      start_pair = flush_request[1];
  end

  assign issue_valid = flush_active || start;
  assign issue_pair = flush_active ? flush_pair : start_pair;
  assign issue_address = flush_active ? flush_address : 7'd0;
  assign issue_row = flush_active ? flush_source_row : pair_row[start_pair];
  assign last_issue = issue_valid && issue_address == last_address;
  assign flush_release[0] = last_issue && !issue_pair;
  assign flush_release[1] = last_issue && issue_pair;

  always_ff @(posedge clk) begin
    if (!reset_n)
      flush_active <= 1'b0;
    else
      flush_active <= issue_valid && !last_issue;
  end

  always_ff @(posedge clk) begin
    flush_pair <= issue_pair;
    flush_source_row <= issue_row;
    flush_address <= issue_address + 7'd1;
  end

  // read pipeline: issue, read, file registers, density
  logic       read_valid;
  logic       read_pair;
  logic [7:0] read_row;
  logic [6:0] read_address;
  logic       file_valid;
  logic       file_pair;
  logic [7:0] file_row;
  logic [6:0] file_address;
  logic       density_valid;
  logic [7:0] density_row;
  logic [6:0] density_address;
  logic [15:0] density_even;
  logic [15:0] density_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clean_valid <= 1'b0;
      read_valid <= 1'b0;
      file_valid <= 1'b0;
      density_valid <= 1'b0;
    end
    else begin
      clean_valid <= issue_valid;
      read_valid <= clean_valid;
      file_valid <= read_valid;
      density_valid <= file_valid;
    end
  end

  always_ff @(posedge clk) begin
    clean_pair <= issue_pair;
    clean_address <= issue_address;
    read_pair <= clean_pair;
    read_address <= clean_address;
    file_pair <= read_pair;
    file_address <= read_address;
    density_address <= file_address;
  end

  logic [7:0] clean_row;

  always_ff @(posedge clk) begin
    clean_row <= issue_row;
    read_row <= clean_row;
    file_row <= read_row;
    density_row <= file_row;
  end

  // density = min(sum >> shift, 65535): the shift and the test for bits at or above
  // shift + 16 run side by side, the saturation follows the register
  logic [15:0] scaled_even;
  logic [15:0] scaled_odd;
  logic        overflow_even;
  logic        overflow_odd;
  logic [39:0] sum_even;
  logic [39:0] sum_odd;
  logic [39:0] shifted_even;
  logic [39:0] shifted_odd;

  assign sum_even = file_data[{file_pair, 1'b0}];
  assign sum_odd = file_data[{file_pair, 1'b1}];
  assign shifted_even = sum_even >> density_shift;
  assign shifted_odd = sum_odd >> density_shift;

  always_ff @(posedge clk) begin
    scaled_even <= shifted_even[15:0];
    scaled_odd <= shifted_odd[15:0];
    overflow_even <= (sum_even & overflow_mask) != 40'd0;
    overflow_odd <= (sum_odd & overflow_mask) != 40'd0;
  end

  assign density_even = overflow_even ? 16'hFFFF : scaled_even;
  assign density_odd = overflow_odd ? 16'hFFFF : scaled_odd;

  // collect a map word
  logic         word_complete;
  logic [31:0]  collected [3];

  assign word_complete = density_valid && density_address[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (density_valid && density_address[1:0] != 2'd3)
      collected[density_address[1:0]] <= {density_odd, density_even};
  end

  // rows without shots
  logic [MAP_PIXELS-1:0] row_has_shots;
  logic [7:0]            zero_row;
  logic [4:0]            zero_word;
  logic                  zero_decided;
  logic                  zero_done;
  logic                  zero_skip;
  logic                  zero_emit;
  logic                  zero_row_shot;

  always_ff @(posedge clk) begin
    if (!reset_n || frame_start)
      row_has_shots <= '0;
    else if (row_opened)
      row_has_shots[open_row] <= 1'b1;
  end

  // a row is settled once the shots have moved past it or the frame has ended
  logic       zero_advance;
  logic [7:0] zero_next_row;

  assign zero_done = zero_row == map_side;
  assign zero_decided = ended || (has_open && zero_row < open_row);
  assign zero_skip = !zero_done && zero_decided && zero_row_shot;
  assign zero_emit = !zero_done && zero_decided && !zero_row_shot && !word_complete;
  assign zero_advance = zero_skip || (zero_emit && zero_word == last_word);
  assign zero_next_row = zero_row + 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      zero_row <= 8'd0;
      zero_word <= 5'd0;
    end
    else if (zero_advance) begin
      zero_row <= zero_next_row;
      zero_word <= 5'd0;
    end
    else if (zero_emit) begin
      zero_word <= zero_word + 5'd1;
    end
  end

  // Whether the zero row had shots is registered, looked up for the row that
  // comes next and kept up to date with the row being opened, so the row table's
  // multiplexer stays out of the cycle that decides the step.
  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      zero_row_shot <= 1'b0;
    end
    else if (zero_advance) begin
      zero_row_shot <= zero_next_row < 8'(MAP_PIXELS) && (row_has_shots[zero_next_row] || (row_opened && open_row == zero_next_row));
    end
    else begin
      zero_row_shot <= zero_row_shot || (zero_row < 8'(MAP_PIXELS) && row_opened && open_row == zero_row);
    end
  end

  // map write register
  always_ff @(posedge clk) begin
    if (!reset_n)
      flush_valid <= 1'b0;
    else
      flush_valid <= word_complete || zero_emit;
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      flush_row <= density_row;
      flush_word <= density_address[6:2];
      flush_data <= {density_odd, initial_dose, density_even, initial_dose,
                     collected[2][31:16], initial_dose, collected[2][15:0], initial_dose,
                     collected[1][31:16], initial_dose, collected[1][15:0], initial_dose,
                     collected[0][31:16], initial_dose, collected[0][15:0], initial_dose};
    end
    else begin
      flush_row <= zero_row;
      flush_word <= zero_word;
      flush_data <= {8{16'd0, initial_dose}};
    end
  end

  assign all_written = zero_done && !flush_active && flush_request == 2'b00 && !clean_valid
                       && !read_valid && !file_valid && !density_valid;

endmodule
