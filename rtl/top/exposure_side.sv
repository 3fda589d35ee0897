// Five exposure banks of one side (west holds exposure columns 0 to 97, east 98
// to 195). Each cycle one request goes out on the side's issue bus to its bank,
// if that bank is free, chosen by fixed priority from the heads of the two FIFOs
// that the other side's collectors fill through the crossing stages and of the
// two local collectors. The dose pass reads, for each of the two lanes, the
// groups that hold its eight pixels (r + 10, c + 10) and shifts them out one
// pixel a cycle.
module exposure_side #(
  parameter int SIDE = 0
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_n,

  // clear
  input  logic                clear_start,
  output logic                clearing,

  // requests from the own collectors, north then south
  input  logic [1:0]          local_valid,
  input  logic [1:0][139:0]   local_request,
  output logic [1:0]          local_grant,

  // requests from the other side's collectors
  input  logic [1:0]          remote_valid,
  input  logic [1:0][139:0]   remote_request,
  output logic [1:0]          remote_credit,

  // dose pass
  input  logic                dose_step,
  input  logic [6:0]          dose_row,
  input  logic [3:0]          dose_word,
  output logic [1:0][15:0]    lane_exposure,

  output logic                busy
);

  // Assertions judge nothing before the first reset, because the flops that they
  // read hold their start values until then. The flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int REMOTE_DEPTH = 2;

  // remote FIFOs, two entries each; a pop only moves the read pointer
  logic [1:0][1:0]        remote_count;
  logic [1:0][1:0][139:0] remote_entries;
  logic [1:0]             remote_write;
  logic [1:0]             remote_read;
  logic [1:0][139:0]      remote_head;
  logic [1:0]             remote_pop;

  // The read pointers and the grant each select 140 bits, so every slice of
  // 35 bits takes its selects from copies of its own, placed beside it.
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 140 / SLICES;

  logic [SLICES-1:0][1:0] head_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_select <= '0;
    end
    else begin
      for (int k = 0; k < SLICES; k++) begin
        head_select[k] <= head_select[k] ^ remote_pop;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_remote
    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      assign remote_head[s][SLICE_BITS * k +: SLICE_BITS] = remote_entries[s][head_select[k][s]][SLICE_BITS * k +: SLICE_BITS];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        remote_count[s] <= 2'd0;
        remote_write[s] <= 1'b0;
        remote_read[s] <= 1'b0;
        remote_credit[s] <= 1'b0;
      end
      else begin
        remote_count[s] <= remote_count[s] + {1'b0, remote_valid[s]} - {1'b0, remote_pop[s]};
        remote_write[s] <= remote_write[s] ^ remote_valid[s];
        remote_read[s] <= remote_read[s] ^ remote_pop[s];
        remote_credit[s] <= remote_pop[s];
      end
    end

    // each entry loads once a request, behind its own gate
    for (genvar e = 0; e < REMOTE_DEPTH; e++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((remote_valid[s] && remote_write[s] == 1'(e)) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        remote_entries[s][e] <= remote_request[s];
      end
    end

    remote_fits : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) remote_valid[s] |-> remote_count[s] != 2'(REMOTE_DEPTH));
  end

  // request heads: local north, local south, remote north, remote south, each
  // with its bank decoded to one-hot so the arbiter needs no compare
  logic [1:0][1:0][4:0] remote_banks;
  logic [3:0]           head_valid;
  logic [3:0][139:0]    head_request;
  logic [3:0][4:0]      head_bank;

  for (genvar s = 0; s < 2; s++) begin : g_remote_bank
    for (genvar e = 0; e < REMOTE_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (remote_valid[s] && remote_write[s] == 1'(e)) begin
          remote_banks[s][e] <= 5'(5'b00001 << remote_request[s][139:137]);
        end
      end
    end
  end

  assign head_valid = {remote_count[1] != 2'd0, remote_count[0] != 2'd0, local_valid};
  assign head_request = {remote_head[1], remote_head[0], local_request[1], local_request[0]};

  for (genvar s = 0; s < 2; s++) begin : g_head
    assign head_bank[s] = 5'(5'b00001 << local_request[s][139:137]);
    assign head_bank[s + 2] = remote_banks[s][remote_read[s]];
  end

  // One request a cycle, remote sources first, to a bank that took no grant in
  // the last three cycles. A bank takes a new read four cycles after the last
  // one, and every grant reaches its bank a fixed three cycles later, so the
  // arbiter tracks bank use from its own grant history instead of the banks'
  // busy flags across the field. The source pops in the cycle after its grant
  // and sits out that round.
  localparam int ORDER [4] = '{2, 3, 0, 1};

  logic [4:0]      bank_free;
  logic [3:0]      grant;
  logic [4:0]      grant_bank;
  logic [3:0]      granted;
  logic [2:0][4:0] granted_bank;
  logic [4:0]      issue;
  logic [139:0]    issue_request;
  logic [139:0]    bank_request;

  assign bank_free = ~(granted_bank[0] | granted_bank[1] | granted_bank[2]);

  always_comb begin
    grant = '0;
    grant_bank = '0;
    for (int k = 3; k >= 0; k--) begin
      if (head_valid[ORDER[k]] && !granted[ORDER[k]] && (head_bank[ORDER[k]] & bank_free) != 5'd0) begin
        grant = 4'b0001 << ORDER[k];
        grant_bank = head_bank[ORDER[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted <= '0;
      granted_bank <= '0;
      issue <= '0;
    end
    else begin
      granted <= grant;
      granted_bank <= {granted_bank[1:0], grant_bank};
      issue <= granted_bank[1];
    end
  end

  // request of the granted source, then a second stage on the way to the banks
  logic [SLICES-1:0][3:0] issue_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_select <= '0;
    end
    else begin
      issue_select <= {SLICES{grant}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      for (int b = SLICE_BITS * k; b < SLICE_BITS * (k + 1); b++) begin
        issue_request[b] <= (issue_select[k][0] && head_request[0][b]) || (issue_select[k][1] && head_request[1][b]) || (issue_select[k][2] && head_request[2][b]) || (issue_select[k][3] && head_request[3][b]);
      end
    end
    bank_request <= issue_request;
  end

  copies_agree : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (issue_select == {SLICES{granted}}) && (head_select == {SLICES{remote_read}}));

  assign local_grant = granted[1:0];
  assign remote_pop = granted[3:2];

  // clear: one word of every bank a cycle
  logic [7:0] clear_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b0;
      clear_word <= 8'd0;
    end
    else if (clear_start) begin
      clearing <= 1'b1;
      clear_word <= 8'd0;
    end
    else if (clearing) begin
      clearing <= clear_word != 8'd255;
      clear_word <= clear_word + 8'd1;
    end
  end

  // dose reads: the step registered first
  logic       entry_valid;
  logic       entry_row_start;
  logic       entry_first;
  logic [6:0] entry_row;
  logic [3:0] entry_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end
    else begin
      entry_valid <= dose_step;
    end
  end

  always_ff @(posedge clk) begin
    entry_row <= dose_row;
    entry_word <= dose_word;
    entry_row_start <= dose_word == 4'd0;
    entry_first <= dose_row == 7'd0;
  end

  // Each lane's exposure row moves on by one with every new map row, so its
  // block slot (13 x row div 5) and remainder are counted rather than divided.
  logic            step_valid;
  logic [1:0][8:0] step_slot;
  logic [1:0][8:0] next_block_slot;
  logic [1:0][2:0] step_remainder;
  logic [3:0]      group_a;
  logic [3:0]      group_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
    end
    else begin
      step_valid <= entry_valid;
    end
  end

  // group A (west: pixels 0 to 5, east: all eight) and group B (west only:
  // pixels 6 and 7), read a cycle apart
  always_ff @(posedge clk) begin
    group_a <= (SIDE == 0) ? entry_word + 4'd1 : entry_word;
    group_b <= entry_word + 4'd2;
    if (entry_valid && entry_row_start) begin
      if (entry_first) begin
        step_slot[0] <= 9'd26;
        next_block_slot[0] <= 9'd39;
        step_remainder[0] <= 3'd0;
        step_slot[1] <= 9'd247;
        next_block_slot[1] <= 9'd260;
        step_remainder[1] <= 3'd3;
      end
      else begin
        for (int l = 0; l < 2; l++) begin
          if (step_remainder[l] == 3'd4) begin
            step_slot[l] <= next_block_slot[l];
            next_block_slot[l] <= next_block_slot[l] + 9'd13;
            step_remainder[l] <= 3'd0;
          end
          else begin
            step_remainder[l] <= step_remainder[l] + 3'd1;
          end
        end
      end
    end
  end

  counted_north : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) step_valid |-> (step_slot[0] == 9'(13 * ((int'($past(entry_row)) + 10) / 5))) && (step_remainder[0] == 3'((int'($past(entry_row)) + 10) % 5)));
  counted_south : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) step_valid |-> (step_slot[1] == 9'(13 * ((int'($past(entry_row)) + 98) / 5))) && (step_remainder[1] == 3'((int'($past(entry_row)) + 98) % 5)));

  logic [1:0][2:0] step_bank_a;
  logic [1:0][7:0] step_word_a;
  logic [1:0]      step_half_a;
  logic [1:0][2:0] step_bank_b;
  logic [1:0][7:0] step_word_b;
  logic [1:0]      step_half_b;

  for (genvar l = 0; l < 2; l++) begin : g_lane_address
    exposure_address u_address_a (
      .block_slot (step_slot[l]),
      .last_block (1'b0),
      .remainder  (step_remainder[l]),
      .group      (group_a),
      .bank       (step_bank_a[l]),
      .word       (step_word_a[l]),
      .half       (step_half_a[l])
    );

    exposure_address u_address_b (
      .block_slot (step_slot[l]),
      .last_block (1'b0),
      .remainder  (step_remainder[l]),
      .group      (group_b),
      .bank       (step_bank_b[l]),
      .word       (step_word_b[l]),
      .half       (step_half_b[l])
    );
  end

  logic            first_valid;
  logic [1:0][2:0] bank_a;
  logic [1:0][7:0] word_a;
  logic [1:0]      half_a;
  logic            second_valid;
  logic [1:0][2:0] first_bank_b;
  logic [1:0][7:0] first_word_b;
  logic [1:0]      first_half_b;
  logic [1:0][2:0] bank_b;
  logic [1:0][7:0] word_b;
  logic [1:0]      half_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end
    else begin
      first_valid <= step_valid;
      second_valid <= first_valid && SIDE == 0;
    end
  end

  always_ff @(posedge clk) begin
    bank_a <= step_bank_a;
    word_a <= step_word_a;
    half_a <= step_half_a;
    first_bank_b <= step_bank_b;
    first_word_b <= step_word_b;
    first_half_b <= step_half_b;
    bank_b <= first_bank_b;
    word_b <= first_word_b;
    half_b <= first_half_b;
  end

  logic [4:0]      dose_read;
  logic [4:0][7:0] dose_read_word;
  logic [4:0]      dose_read_half;

  always_comb begin
    dose_read = '0;
    dose_read_word = '0;
    dose_read_half = '0;
    for (int b = 0; b < 5; b++) begin
      for (int l = 0; l < 2; l++) begin
        if (first_valid && bank_a[l] == 3'(b)) begin
          dose_read[b] = 1'b1;
          dose_read_word[b] = word_a[l];
          dose_read_half[b] = half_a[l];
        end
        if (second_valid && bank_b[l] == 3'(b)) begin
          dose_read[b] = 1'b1;
          dose_read_word[b] = word_b[l];
          dose_read_half[b] = half_b[l];
        end
      end
    end
  end

  // banks
  logic [4:0][127:0] group_data;
  logic [4:0]        bank_busy;

  for (genvar b = 0; b < 5; b++) begin : g_bank
    exposure_bank u_bank (
      .clk         (clk),
      .scan_en     (scan_en),
      .reset_n     (reset_n),
      .issue       (issue[b]),
      .issue_word  (bank_request[136:129]),
      .issue_half  (bank_request[128]),
      .issue_data  (bank_request[127:0]),
      .busy        (bank_busy[b]),
      .clear_write (clearing),
      .clear_word  (clear_word),
      .dose_read   (dose_read[b]),
      .dose_word   (dose_read_word[b]),
      .dose_half   (dose_read_half[b]),
      .group_data  (group_data[b])
    );
  end

  // which bank holds each lane's groups, kept until the read data is in; the
  // bank itself picks the half
  logic [3:0][1:0][2:0] place_a;
  logic [2:0][1:0][2:0] place_b;
  logic [3:0]           lane_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_load <= 4'd0;
    end
    else begin
      lane_load <= {lane_load[2:0], first_valid};
    end
  end

  always_ff @(posedge clk) begin
    place_a[0] <= bank_a;
    place_a[3:1] <= place_a[2:0];
    place_b[0] <= bank_b;
    place_b[2:1] <= place_b[1:0];
  end

  // lane registers, loaded when group B is in and shifted a pixel a cycle
  logic [1:0][127:0] lane_pixels;
  logic [1:0][127:0] lane_group_a;
  logic [1:0][31:0]  lane_group_b;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_group_a[l] = group_data[place_a[3][l]];
      lane_group_b[l] = group_data[place_b[2][l]][31:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_load[3]) begin
        lane_pixels[l] <= (SIDE == 0) ? {lane_group_b[l], lane_group_a[l][127:32]} : lane_group_a[l];
      end
      else begin
        lane_pixels[l] <= {16'd0, lane_pixels[l][127:16]};
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_out
    assign lane_exposure[l] = lane_pixels[l][15:0];
  end

  assign busy = clearing || (bank_busy != 5'd0) || (granted_bank != '0) || (issue != 5'd0) || (head_valid[3:2] != 2'd0);

  bank_idle_at_issue : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (issue & bank_busy) == 5'd0);
  dose_banks_apart : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) first_valid |-> bank_a[0] != bank_a[1]);
  no_traffic_in_dose : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (dose_read != 5'd0) |-> (granted_bank == '0) && (issue == 5'd0) && (bank_busy == 5'd0));
  no_traffic_in_clear : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) clearing |-> (granted_bank == '0) && (issue == 5'd0) && (bank_busy == 5'd0));

endmodule
