// kernel_store: the gate of data_q held open, or with READ_ALWAYS the macro enabled in every
// cycle, so that data_q loads in every cycle that follows no write. The harness keeps the
// register as the mutant has it and carries it through the store's own pair select and
// merge. Two things must agree with the RTL. The coefficient pair must agree
// LEAD cycles after a read (4; 3 must be refuted), which is the only cycle in which the column
// pass takes it: engine_write multiplies the pair of the fourth cycle after kernel_read and
// collects the product three cycles later under kernel_valid_q, and a reset in between clears
// both lines. The merged word must agree in every write to the macro, so that the macro's
// contents, and with them its read data, are the same in both.
//
// What the harness takes from the rest of the engine:
// * the macro's read data is free, the same for the register and its copy. With READ_ALWAYS
//   the mutant's macro also reads where the RTL's does not. Such a read changes no contents,
//   and a word from it could reach a consumer only through a load that the RTL's data_q
//   does not make, which the assertions would catch;
// * the store's resets are wired as in tile_engine, rst_n one register behind the port's
//   reset and macro_rst_n low while either is low;
// * the macro takes one access a cycle and writes come at most every fourth cycle, as the
//   store's own assertions state. The engine's port takes at most one coefficient every four
//   cycles and none while a tile runs, and the store reads only in the column pass.
// * scan_en is low (mission mode).
module kernel_data_open #(
  parameter bit READ_ALWAYS = 1'b0,
  parameter int LEAD = 4
) (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        write_valid,
  input  logic [10:0] write_index,
  input  logic [15:0] write_value,
  input  logic        read_start,
  input  logic        read_valid
);

  logic reset_n;
  logic macro_reset_n;

  always_ff @(posedge clk)
    reset_n <= port_reset_n;

  assign macro_reset_n = port_reset_n & reset_n;

  kernel_store dut (
    .clk               (clk),
    .rst_n             (reset_n),
    .macro_rst_n       (macro_reset_n),
    .scan_en           (1'b0),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_value       (write_value),
    .read_start        (read_start),
    .read_valid        (read_valid),
    .upper_coefficient (),
    .lower_coefficient ()
  );

  // data_q and what follows it, with the gate open
  logic [127:0] data_open;
  logic [31:0]  pair_open;
  logic [15:0]  upper_open;
  logic [15:0]  lower_open;
  logic [127:0] merged_open;
  logic [127:0] write_data_open;

  if (READ_ALWAYS) begin : g_read_always
    logic enable_open_q;
    logic read_done_open_q;

    always_ff @(posedge clk) begin
      enable_open_q <= macro_reset_n;
      read_done_open_q <= reset_n && enable_open_q && !dut.write_q;
      if (read_done_open_q || !reset_n)
        data_open <= dut.macro_data;
    end
  end
  else begin : g_gate_open
    always_ff @(posedge clk)
      data_open <= dut.macro_data;
  end

  assign pair_open = data_open[32*dut.read_select_q[2][1:0] +: 32];

  always_ff @(posedge clk) begin
    upper_open <= dut.read_select_q[2][2] ? pair_open[31:16] : pair_open[15:0];
    lower_open <= dut.read_select_q[2][2] ? pair_open[15:0] : pair_open[31:16];
  end

  for (genvar s = 0; s < 4; s++) begin : g_merge
    assign merged_open[32*s +: 16] = (dut.write_low_q && dut.write_slot_q == 2'(s)) ? dut.write_value_q : data_open[32*s +: 16];
    assign merged_open[32*s+16 +: 16] = (dut.write_high_q && dut.write_slot_q == 2'(s)) ? dut.write_value_q : data_open[32*s+16 +: 16];
  end

  always_ff @(posedge clk)
    if (dut.merge || !reset_n)
      write_data_open <= merged_open;

  // reads of the last cycles, each with the reset high from the read on
  logic [7:0] read_q = '0;
  logic [7:0] reset_high_q = '0;
  logic [3:0] age = '0;
  logic       taken;

  always_ff @(posedge clk) begin
    read_q <= {read_q[6:0], read_valid};
    reset_high_q <= {reset_high_q[6:0], reset_n};
    if (age != 4'd8)
      age <= age + 4'd1;
  end

  assign taken = read_q[LEAD-1] && (&{reset_high_q[LEAD-1:0], reset_n});

  always @(posedge clk) begin
    assume ($countones({dut.stage_valid_q, dut.merge, read_valid}) <= 1);
    assume (!(dut.stage_valid_q && dut.write_pending_q != 3'd0));

    if (age == 4'd8) begin
      if (taken)
        assert (upper_open == dut.upper_coefficient && lower_open == dut.lower_coefficient);
      if (dut.write_q)
        assert (write_data_open == dut.write_data_q);
    end
  end

endmodule
