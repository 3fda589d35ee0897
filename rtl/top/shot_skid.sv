// Two-entry skid buffer on the shot port: the port register and one skid register.
// The stages behind it hold together while the record at the intake's head waits, and a
// record taken in such a cycle goes to the skid register. shot_ready comes from a
// register and is high while the port is open and the skid register will be empty. The
// port opens at frame start and closes on the edge that takes the record with the end bit.
module shot_skid (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        open_port,
  input  logic        shot_valid,
  output logic        shot_ready,
  input  logic [63:0] shot_data,

  input  logic        advance,
  output logic        port_valid,
  output logic [56:0] port_data
);

  logic        port_open;
  logic        take;
  logic        end_take;
  logic        skid_valid;
  logic        skid_next;
  logic [56:0] skid_data;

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

  assign skid_next = !advance && (skid_valid || take);

  always_ff @(posedge clk) begin
    if (!reset_n)
      shot_ready <= 1'b0;
    else
      shot_ready <= (open_port || (port_open && !end_take)) && !skid_next;
  end

  // entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      skid_valid <= skid_next;
      if (advance)
        port_valid <= skid_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && skid_valid)
      port_data <= skid_data;
    else if (advance)
      port_data <= shot_data[56:0];
  end

  // loads while empty, so that shot_valid reaches no enable here
  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_data <= shot_data[56:0];
  end

endmodule
