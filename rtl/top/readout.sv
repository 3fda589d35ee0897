// Final dose readout in raster order: map words are requested against credits
// for a seven-word buffer, which covers the twelve-cycle round trip at a beat a
// cycle, split into beats of four doses and handed to the dose port's
// two-entry stage. dose_ready drives only that stage, whose head gives
// dose_valid and dose_data straight from registers. The unit's registers sit
// behind a clock gate that is open from the start to the last beat taken.
module readout (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic [1:0]   cfg_tiles_minus_one,

  input  logic         start,
  output logic         done,

  // map words
  output logic         request_valid,
  output logic [7:0]   request_row,
  output logic [4:0]   request_word,
  input  logic         answer_valid,
  input  logic [127:0] answer_doses,

  // dose port
  output logic         dose_valid,
  input  logic         dose_ready,
  output logic [63:0]  dose_data
);

  localparam int DEPTH = 7;

  logic running;
  logic finished;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= running && finished;
      if (start) begin
        running <= 1'b1;
      end
      else if (finished) begin
        running <= 1'b0;
      end
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (running || start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // map size: 6, 11, 17 or 22 words a row, the last one half used at 1 and 3 tiles
  logic [7:0] last_row;
  logic [4:0] last_word;
  logic       half_word;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      half_word <= !cfg_tiles_minus_one[0];
      case (cfg_tiles_minus_one)
        2'd0: begin
          last_row <= 8'd43;
          last_word <= 5'd5;
        end
        2'd1: begin
          last_row <= 8'd87;
          last_word <= 5'd10;
        end
        2'd2: begin
          last_row <= 8'd131;
          last_word <= 5'd16;
        end
        default: begin
          last_row <= 8'd175;
          last_word <= 5'd21;
        end
      endcase
    end
  end

  // requests against credits
  logic [7:0] next_row;
  logic [4:0] next_word;
  logic       issuing;
  logic [2:0] outstanding;
  logic       issue;
  logic       word_popped;

  assign issue = issuing && (outstanding != 3'(DEPTH));

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      request_valid <= 1'b0;
      outstanding <= 3'd0;
    end
    else begin
      request_valid <= issue;
      outstanding <= outstanding + {2'd0, issue} - {2'd0, word_popped};
      if (start) begin
        issuing <= 1'b1;
      end
      else if (issue && next_row == last_row && next_word == last_word) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      next_row <= 8'd0;
      next_word <= 5'd0;
    end
    else if (issue) begin
      if (next_word == last_word) begin
        next_word <= 5'd0;
        next_row <= next_row + 8'd1;
      end
      else begin
        next_word <= next_word + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      request_row <= next_row;
      request_word <= next_word;
    end
  end

  // word buffer
  logic [127:0] buffer [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic [127:0] head;

  assign head = buffer[read_pointer];

  always_ff @(posedge gated_clk) begin
    if (answer_valid) begin
      buffer[write_pointer] <= answer_doses;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n || start) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end
    else begin
      if (answer_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (word_popped) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'd0, answer_valid} - {2'd0, word_popped};
    end
  end

  // beats: two a word, one for the half word at the right edge
  logic       accept;
  logic       beat;
  logic       second_beat;
  logic [4:0] out_word;
  logic       short_word;

  assign short_word = half_word && out_word == last_word;
  assign beat = (count != 3'd0) && accept;
  assign word_popped = beat && (second_beat || short_word);

  always_ff @(posedge gated_clk) begin
    if (!reset_n || start) begin
      second_beat <= 1'b0;
      out_word <= 5'd0;
    end
    else if (beat) begin
      second_beat <= !second_beat && !short_word;
      if (word_popped) begin
        out_word <= (out_word == last_word) ? 5'd0 : out_word + 5'd1;
      end
    end
  end

  // dose port stage: head drives the port, second entry catches a stall
  logic        head_valid;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [63:0] beat_data;
  logic        taken;

  assign beat_data = second_beat ? head[127:64] : head[63:0];
  assign accept = !spare_valid;
  assign taken = head_valid && dose_ready;
  assign dose_valid = head_valid;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (taken) begin
      head_valid <= spare_valid || beat;
      spare_valid <= 1'b0;
    end
    else if (beat) begin
      head_valid <= 1'b1;
      spare_valid <= head_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (taken) begin
      dose_data <= spare_valid ? spare_data : beat_data;
    end
    else if (beat && !head_valid) begin
      dose_data <= beat_data;
    end
    if (beat && head_valid && !taken) begin
      spare_data <= beat_data;
    end
  end

  assign finished = !issuing && (outstanding == 3'd0) && !head_valid && !spare_valid && !start;

  // Assertions judge nothing before the first reset, because the flops that they
  // read hold their start values until then. The flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  buffer_fits : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) answer_valid |-> count != 3'(DEPTH));

endmodule
