// Two-entry skid buffer on the shot port. shot_ready comes from a register: it is high
// while the port is open and at most one entry will be held after the current edge, so
// the entry that a stall leaves behind always has room. The port opens at frame start and
// closes on the edge that takes the record with the end bit.
module shot_skid (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        open_port,
  input  logic        shot_valid,
  output logic        shot_ready,
  input  logic [63:0] shot_data,

  output logic        head_valid,
  output logic [56:0] head_data,
  input  logic        head_take
);

  logic        port_open;
  logic        take;
  logic        end_take;
  logic        second_valid;
  logic [56:0] second_data;
  logic [1:0]  count;
  logic [1:0]  count_next;

  assign take = shot_valid && shot_ready;
  assign end_take = take && shot_data[56];

  // port state
  always_ff @(posedge clk) begin
    if (!reset_n)
      port_open <= 1'b0;
    else if (open_port)
      port_open <= 1'b1;
    else if (end_take)
      port_open <= 1'b0;
  end

  // occupancy
  assign count = {head_valid && second_valid, head_valid != second_valid};

  always_comb begin
    count_next = count;
    if (take && !head_take)
      count_next = count + 2'd1;
    else if (head_take && !take)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      shot_ready <= 1'b0;
    else
      shot_ready <= (open_port || (port_open && !end_take)) && count_next != 2'd2;
  end

  // entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end
    else begin
      head_valid <= count_next != 2'd0;
      second_valid <= count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && second_valid)
      head_data <= second_data;
    else if (take && (head_take || !head_valid))
      head_data <= shot_data[56:0];
  end

  always_ff @(posedge clk) begin
    if (take)
      second_data <= shot_data[56:0];
  end

endmodule
