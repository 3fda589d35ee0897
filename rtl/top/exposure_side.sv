// Five exposure banks of one side (west holds exposure columns 0 to 97, east 98
// to 195). Each cycle every free bank takes one read-add-write request, by fixed
// priority, from the heads of the two local collectors and of the two FIFOs that
// the other side's collectors fill through the crossing stages. The dose pass
// reads, for each of the two lanes, the groups that hold its eight pixels
// (r + 10, c + 10) and shifts them out one pixel a cycle.
module exposure_side #(
  parameter int SIDE = 0
) (
  input  logic                clk,
  input  logic                reset_n,

  // clear
  input  logic                clear_start,
  output logic                clearing,

  // requests from the own collectors, north then south
  input  logic [1:0]          local_valid,
  input  logic [1:0][143:0]   local_request,
  output logic [1:0]          local_grant,

  // requests from the other side's collectors
  input  logic [1:0]          remote_valid,
  input  logic [1:0][143:0]   remote_request,
  output logic [1:0]          remote_credit,

  // dose pass
  input  logic                dose_step,
  input  logic [6:0]          dose_row,
  input  logic [3:0]          dose_word,
  output logic [1:0][15:0]    lane_exposure,

  output logic                busy
);

  localparam int REMOTE_DEPTH = 2;

  // remote FIFOs, two entries each
  logic [1:0][1:0]        remote_count;
  logic [1:0][143:0]      remote_head;
  logic [1:0][143:0]      remote_second;
  logic [1:0]             remote_pop;

  for (genvar s = 0; s < 2; s++) begin : g_remote
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        remote_count[s] <= 2'd0;
        remote_credit[s] <= 1'b0;
      end
      else begin
        remote_count[s] <= remote_count[s] + {1'b0, remote_valid[s]} - {1'b0, remote_pop[s]};
        remote_credit[s] <= remote_pop[s];
      end
    end

    always_ff @(posedge clk) begin
      if (remote_pop[s]) begin
        remote_head[s] <= (remote_count[s] == 2'd2) ? remote_second[s] : remote_request[s];
      end
      else if (remote_valid[s] && remote_count[s] == 2'd0) begin
        remote_head[s] <= remote_request[s];
      end
      if (remote_valid[s] && ((remote_count[s] == 2'd2) || (remote_count[s] == 2'd1 && !remote_pop[s]))) begin
        remote_second[s] <= remote_request[s];
      end
    end

    remote_fits : assert property (@(posedge clk) disable iff (!reset_n) remote_valid[s] |-> (remote_count[s] != 2'(REMOTE_DEPTH)) || remote_pop[s]);
  end

  // request heads: local north, local south, remote north, remote south
  logic [3:0]         head_valid;
  logic [3:0][143:0]  head_request;
  logic [3:0][2:0]    head_bank;

  assign head_valid = {remote_count[1] != 2'd0, remote_count[0] != 2'd0, local_valid};
  assign head_request = {remote_head[1], remote_head[0], local_request[1], local_request[0]};

  for (genvar s = 0; s < 4; s++) begin : g_head
    assign head_bank[s] = head_request[s][143:141];
  end

  // one grant a free bank, lowest source first
  logic [4:0]         bank_busy;
  logic [4:0][3:0]    grant;
  logic [4:0]         issue;
  logic [4:0][143:0]  issue_request;
  logic [3:0]         source_grant;

  always_comb begin
    grant = '0;
    issue = '0;
    issue_request = '0;
    for (int b = 0; b < 5; b++) begin
      for (int s = 3; s >= 0; s--) begin
        if (head_valid[s] && head_bank[s] == 3'(b) && !bank_busy[b]) begin
          grant[b] = 4'b0001 << s;
        end
      end
      issue[b] = grant[b] != 4'd0;
      for (int s = 0; s < 4; s++) begin
        if (grant[b][s]) begin
          issue_request[b] = head_request[s];
        end
      end
    end
  end

  always_comb begin
    source_grant = '0;
    for (int b = 0; b < 5; b++) begin
      source_grant = source_grant | grant[b];
    end
  end

  assign local_grant = source_grant[1:0];
  assign remote_pop = source_grant[3:2];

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

  // dose reads: step registers
  logic       step_valid;
  logic [6:0] step_row;
  logic [3:0] step_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
    end
    else begin
      step_valid <= dose_step;
    end
  end

  always_ff @(posedge clk) begin
    step_row <= dose_row;
    step_word <= dose_word;
  end

  // exposure rows of the two lanes, split by five
  logic [1:0][5:0] split_quotient;
  logic [1:0][2:0] split_remainder;

  row_split u_split_north (
    .row       ({1'b0, step_row} + 8'd10),
    .quotient  (split_quotient[0]),
    .remainder (split_remainder[0])
  );

  row_split u_split_south (
    .row       ({1'b0, step_row} + 8'd98),
    .quotient  (split_quotient[1]),
    .remainder (split_remainder[1])
  );

  logic            first_valid;
  logic [1:0][5:0] first_quotient;
  logic [1:0][2:0] first_remainder;
  logic [3:0]      first_word;
  logic            second_valid;
  logic [1:0][5:0] second_quotient;
  logic [1:0][2:0] second_remainder;
  logic [3:0]      second_word;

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
    first_quotient <= split_quotient;
    first_remainder <= split_remainder;
    first_word <= step_word;
    second_quotient <= first_quotient;
    second_remainder <= first_remainder;
    second_word <= first_word;
  end

  // group A (west: pixels 0 to 5, east: all eight), one cycle later group B
  // (west only: pixels 6 and 7)
  logic [3:0]      group_a;
  logic [3:0]      group_b;
  logic [1:0][2:0] bank_a;
  logic [1:0][7:0] word_a;
  logic [1:0]      half_a;
  logic [1:0][2:0] bank_b;
  logic [1:0][7:0] word_b;
  logic [1:0]      half_b;

  assign group_a = (SIDE == 0) ? first_word + 4'd1 : first_word;
  assign group_b = second_word + 4'd2;

  for (genvar l = 0; l < 2; l++) begin : g_lane_address
    exposure_address u_address_a (
      .quotient  (first_quotient[l]),
      .remainder (first_remainder[l]),
      .group     (group_a),
      .bank      (bank_a[l]),
      .word      (word_a[l]),
      .half      (half_a[l])
    );

    exposure_address u_address_b (
      .quotient  (second_quotient[l]),
      .remainder (second_remainder[l]),
      .group     (group_b),
      .bank      (bank_b[l]),
      .word      (word_b[l]),
      .half      (half_b[l])
    );
  end

  logic [4:0]      dose_read;
  logic [4:0][7:0] dose_read_word;

  always_comb begin
    dose_read = '0;
    dose_read_word = '0;
    for (int b = 0; b < 5; b++) begin
      for (int l = 0; l < 2; l++) begin
        if (first_valid && bank_a[l] == 3'(b)) begin
          dose_read[b] = 1'b1;
          dose_read_word[b] = word_a[l];
        end
        if (second_valid && bank_b[l] == 3'(b)) begin
          dose_read[b] = 1'b1;
          dose_read_word[b] = word_b[l];
        end
      end
    end
  end

  // banks
  logic [4:0][255:0] read_data;

  for (genvar b = 0; b < 5; b++) begin : g_bank
    exposure_bank u_bank (
      .clk         (clk),
      .reset_n     (reset_n),
      .issue       (issue[b]),
      .issue_word  (issue_request[b][140:133]),
      .issue_half  (issue_request[b][132]),
      .issue_mask  (issue_request[b][131:128]),
      .issue_data  (issue_request[b][127:0]),
      .busy        (bank_busy[b]),
      .clear_write (clearing),
      .clear_word  (clear_word),
      .dose_read   (dose_read[b]),
      .dose_word   (dose_read_word[b]),
      .read_data   (read_data[b])
    );
  end

  // where each lane's groups land, kept until the read data is in
  logic [3:0][1:0][3:0] place_a;
  logic [2:0][1:0][3:0] place_b;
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
    place_a[0] <= {{bank_a[1], half_a[1]}, {bank_a[0], half_a[0]}};
    place_a[3:1] <= place_a[2:0];
    place_b[0] <= {{bank_b[1], half_b[1]}, {bank_b[0], half_b[0]}};
    place_b[2:1] <= place_b[1:0];
  end

  // lane registers, loaded four cycles after the group B read and shifted a pixel a cycle
  logic [1:0][127:0] lane_pixels;
  logic [1:0][127:0] lane_group_a;
  logic [1:0][127:0] lane_group_b;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_group_a[l] = place_a[3][l][0] ? read_data[place_a[3][l][3:1]][255:128] : read_data[place_a[3][l][3:1]][127:0];
      lane_group_b[l] = place_b[2][l][0] ? read_data[place_b[2][l][3:1]][255:128] : read_data[place_b[2][l][3:1]][127:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_load[3]) begin
        lane_pixels[l] <= (SIDE == 0) ? {lane_group_b[l][31:0], lane_group_a[l][127:32]} : lane_group_a[l];
      end
      else begin
        lane_pixels[l] <= {16'd0, lane_pixels[l][127:16]};
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_out
    assign lane_exposure[l] = lane_pixels[l][15:0];
  end

  assign busy = clearing || (bank_busy != 5'd0) || (head_valid[3:2] != 2'd0);

  dose_banks_apart : assert property (@(posedge clk) disable iff (!reset_n) first_valid |-> bank_a[0] != bank_a[1]);
  no_traffic_in_dose : assert property (@(posedge clk) disable iff (!reset_n) (dose_read != 5'd0) |-> (issue == 5'd0) && (bank_busy == 5'd0));
  no_traffic_in_clear : assert property (@(posedge clk) disable iff (!reset_n) clearing |-> (issue == 5'd0) && (bank_busy == 5'd0));

endmodule
