// Folded kernel spectrum in one 256x128 macro. Word v * 5 + p / 4 holds, in slot
// p mod 4, the coefficient pair {Kf[32 - p][v], Kf[p][v]} (p = 0 to 16), which is
// exactly what the two lanes of the column pass need in one cycle. A coefficient
// write is a read-modify-write of its word over five cycles, so writes may come
// every fourth cycle; the macro keeps its contents through a reset.
module kernel_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        macro_rst_n,
  input  logic        scan_en,

  // coefficient writes, index u * 33 + v
  input  logic        write_valid,
  input  logic [10:0] write_index,
  input  logic [15:0] write_value,

  // pass 2 reads, four cycles ahead of the coefficients
  input  logic        read_start,
  input  logic        read_valid,
  output logic [15:0] upper_coefficient,
  output logic [15:0] lower_coefficient
);

  // write stage 1: u = index / 33
  logic        stage_valid_q;
  logic [10:0] stage_index_q;
  logic [15:0] stage_value_q;
  logic [5:0]  stage_row_q;
  logic [21:0] quotient;

  assign quotient = write_index * 22'd1986;

  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      stage_valid_q <= 1'b0;
    end
    else begin
      stage_valid_q <= write_valid && quotient[21:16] <= 6'd32;
    end
    stage_index_q <= write_index;
    stage_value_q <= write_value;
    stage_row_q <= quotient[21:16];
  end

  // write stage 2: word, slot and halves of the pair
  logic [5:0]  write_column;
  logic [4:0]  write_pair;
  logic [7:0]  write_word;
  logic [2:0]  write_pending_q;
  logic [7:0]  write_address_q;
  logic [1:0]  write_slot_q;
  logic        write_low_q;
  logic        write_high_q;
  logic [15:0] write_value_q;

  assign write_column = 6'(stage_index_q - 11'(stage_row_q) * 11'd33);
  assign write_pair = (stage_row_q <= 6'd16) ? stage_row_q[4:0] : 5'(6'd32 - stage_row_q);
  assign write_word = 8'(write_column) * 8'd5 + 8'(write_pair[4:2]);

  // a reset drops a read-modify-write in flight, so no word read before it is written back
  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      write_pending_q <= 3'd0;
    end
    else begin
      write_pending_q <= {write_pending_q[1:0], stage_valid_q};
    end
    if (stage_valid_q) begin
      write_address_q <= write_word;
      write_slot_q <= write_pair[1:0];
      write_low_q <= stage_row_q <= 6'd16;
      write_high_q <= stage_row_q >= 6'd16;
      write_value_q <= stage_value_q;
    end
  end

  // pass reads: pair of bitrev5(t) and column j
  logic [4:0]  read_time_q;
  logic [5:0]  read_column_q;
  logic [4:0]  read_frequency;
  logic [4:0]  read_pair;
  logic [5:0]  read_fold;
  logic [7:0]  read_word;
  logic [2:0][2:0] read_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n || read_start) begin
      read_time_q <= 5'd0;
      read_column_q <= 6'd0;
    end
    else if (read_valid) begin
      read_time_q <= read_time_q + 5'd1;
      if (read_time_q == 5'd31) begin
        read_column_q <= read_column_q + 6'd1;
      end
    end
  end

  assign read_frequency = {read_time_q[0], read_time_q[1], read_time_q[2], read_time_q[3], read_time_q[4]};
  assign read_pair = (read_frequency <= 5'd16) ? read_frequency : 5'(6'd32 - 6'(read_frequency));
  assign read_fold = (read_column_q <= 6'd32) ? read_column_q : 6'(7'd64 - 7'(read_column_q));
  assign read_word = 8'(read_fold) * 8'd5 + 8'(read_pair[4:2]);

  // slot and swap follow the read to the data
  always_ff @(posedge clk) begin
    read_select_q[0] <= {read_frequency > 5'd16, read_pair[1:0]};
    read_select_q[1] <= read_select_q[0];
    read_select_q[2] <= read_select_q[1];
  end

  // macro port registers
  logic         merge;
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic [127:0] macro_data;
  logic [127:0] data_q;
  logic [127:0] merged;
  logic         read_done_q;
  logic         data_clk;
  logic         merge_clk;

  assign merge = write_pending_q[2];

  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end
    else begin
      enable_q <= stage_valid_q | merge | read_valid;
      write_q <= merge;
    end
    if (stage_valid_q) begin
      address_q <= write_word;
    end
    else if (merge) begin
      address_q <= write_address_q;
    end
    else begin
      address_q <= read_word;
    end
  end

  // Each half compares its own constant slot. A part-select at 32 * write_slot_q
  // reads in Yosys as a shift by a negative offset, which simulates as zero above
  // slot 0, so the sign-off reading lost those writes.
  for (genvar s = 0; s < 4; s++) begin : g_merge
    assign merged[32*s +: 16] = (write_low_q && write_slot_q == 2'(s)) ? write_value_q : data_q[32*s +: 16];
    assign merged[32*s+16 +: 16] = (write_high_q && write_slot_q == 2'(s)) ? write_value_q : data_q[32*s+16 +: 16];
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    write_data_q <= merged;
  end

  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (macro_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end
    else begin
      read_done_q <= enable_q & !write_q;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= macro_data;
  end

  // coefficients of the two lanes
  logic [31:0] pair_word;

  assign pair_word = data_q[32*read_select_q[2][1:0] +: 32];

  always_ff @(posedge clk) begin
    upper_coefficient <= read_select_q[2][2] ? pair_word[31:16] : pair_word[15:0];
    lower_coefficient <= read_select_q[2][2] ? pair_word[15:0] : pair_word[31:16];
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

  // the macro takes one access a cycle, and writes come at most every fourth cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($countones({stage_valid_q, merge, read_valid}) <= 1)
      else $error("kernel store: two accesses in one cycle");
      assert (!(stage_valid_q && write_pending_q != 3'd0))
      else $error("kernel store: coefficient writes closer than four cycles");
    end
  end

endmodule
