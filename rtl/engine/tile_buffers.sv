// The two tile buffers, A and B, of four 256x128 macros each, with the registers
// on both sides of every macro. Up to five requests a cycle name a macro each (two
// pass reads, a pass write, a pixel write to A and the output unit's pair of reads
// from A); the units pick their macros so that no two requests meet, and an
// assertion checks this every cycle. Read data is held until the macro's next read.
module tile_buffers (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  macro_rst_n,
  input  logic                  scan_en,

  // pass reads, one a lane
  input  logic [1:0]            read_request,
  input  logic [1:0]            read_buffer,
  input  logic [1:0][1:0]       read_macro,
  input  logic [1:0][7:0]       read_address,

  // pass writes
  input  logic                  write_request,
  input  logic                  write_buffer,
  input  logic [1:0]            write_macro,
  input  logic [7:0]            write_address,
  input  logic [127:0]          write_data,

  // pixel writes into A
  input  logic                  load_request,
  input  logic [1:0]            load_macro,
  input  logic [7:0]            load_address,
  input  logic [127:0]          load_data,

  // output reads from A, macros 2 parity and 2 parity + 1
  input  logic                  drain_request,
  input  logic                  drain_parity,
  input  logic [7:0]            drain_address,

  output logic [1:0][3:0][127:0] read_data
);

  logic [1:0][127:0] write_data_q;
  logic [1:0]        buffer_written;

  // one shared data register a buffer
  assign buffer_written[0] = load_request | (write_request & !write_buffer);
  assign buffer_written[1] = write_request & write_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_data
    logic data_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_written[b] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [127:0] data_q;

    always_ff @(posedge data_clk) begin
      data_q <= (b == 0 && load_request) ? load_data : write_data;
    end

    assign write_data_q[b] = data_q;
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

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 4; m++) begin : g_macro
      logic [4:0]   hit;
      logic         enable_q;
      logic         write_q;
      logic [7:0]   address_q;
      logic [7:0]   address;
      logic         read_done_q;
      logic         read_clk;
      logic [127:0] macro_data;
      logic [127:0] data_q;

      // requests on this macro
      assign hit[0] = read_request[0] && read_buffer[0] == 1'(b) && read_macro[0] == 2'(m);
      assign hit[1] = read_request[1] && read_buffer[1] == 1'(b) && read_macro[1] == 2'(m);
      assign hit[2] = write_request && write_buffer == 1'(b) && write_macro == 2'(m);
      assign hit[3] = b == 0 && load_request && load_macro == 2'(m);
      assign hit[4] = b == 0 && drain_request && drain_parity == 1'(m >> 1);

      always_comb begin
        address = 8'd0;
        if (hit[0]) begin
          address = address | read_address[0];
        end
        if (hit[1]) begin
          address = address | read_address[1];
        end
        if (hit[2]) begin
          address = address | write_address;
        end
        if (hit[3]) begin
          address = address | load_address;
        end
        if (hit[4]) begin
          address = address | drain_address;
        end
      end

      // port registers
      always_ff @(posedge clk) begin
        if (!macro_rst_n) begin
          enable_q <= 1'b0;
          write_q <= 1'b0;
        end
        else begin
          enable_q <= |hit;
          write_q <= hit[2] | hit[3];
        end
        address_q <= address;
      end

      sram_256x128 u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (write_data_q[b]),
        .read_data  (macro_data)
      );

      // read data register, loaded the cycle after each read
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_done_q <= 1'b0;
        end
        else begin
          read_done_q <= enable_q & !write_q;
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read_done_q | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      always_ff @(posedge read_clk) begin
        data_q <= macro_data;
      end

      assign read_data[b][m] = data_q;

      // one request a macro a cycle
      always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
          assert ($countones(hit) <= 1)
          else $error("tile buffer %0d macro %0d: requests %b in one cycle", b, m, hit);
        end
      end
    end
  end

  // every buffer write carries one data word
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(load_request && write_request && !write_buffer))
      else $error("tile buffer A: pixel and pass writes in one cycle");
    end
  end

endmodule
