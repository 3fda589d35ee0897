diff -ruN a/tb/fec_tb.sv b/tb/fec_tb.sv
--- a/tb/fec_tb.sv
+++ b/tb/fec_tb.sv
@@ -44,6 +44,7 @@
   localparam int KERNEL_PENDING_BIT = 2;
   localparam int START_PENDING_BIT = 3;
   localparam int CORE_RESET_BIT = 4;
+  localparam int OVERFLOW_BIT = 5;
 
   // ports
   logic                   clk = 1'b0;
@@ -217,6 +218,7 @@
   // Case data
   //--------------------------------------------------------------------------------------------
 
+  string case_dir = "tests/cases";
   logic [63:0] case_words [0:CASE_WORDS-1];
   logic [31:0] kernel_words [0:KERNEL_WRITES-1];
   string case_name = "";
@@ -232,7 +234,7 @@
 
   task automatic load_case(string name);
     string path;
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_dir, "/", name, ".hex"};
     for (int i = 0; i < HEADER_WORDS; i++)
       case_words[i] = '0;
     $readmemh(path, case_words);
@@ -276,7 +278,7 @@
 
   task automatic load_kernel_file(string name);
     string path;
-    path = {"tests/cases/kernel_", name, ".hex"};
+    path = {case_dir, "/kernel_", name, ".hex"};
     kernel_words[0] = 32'hdead_0001;
     kernel_words[KERNEL_WRITES-1] = 32'hdead_0002;
     $readmemh(path, kernel_words);
@@ -593,7 +595,7 @@
       DENSITY_SHIFT: return 32'h0000_003f;
       INITIAL_DOSE, TARGET, GAIN, THRESHOLD, LAST_CHANGE, DROPPED, CLAMPED: return 32'h0000_ffff;
       ITERATION_LIMIT, ITERATIONS: return 32'h0000_00ff;
-      STATUS: return 32'h0000_001f;
+      STATUS: return 32'h0000_003f;
       default: return 32'h0000_0000;
     endcase
   endfunction
@@ -604,6 +606,7 @@
     logic [15:0] address;
     bit write;
     realtime since_core_release;
+    overflow_observe(request, data, sample_time);
     address = request[47:32];
     write = request[49];
     if (write) begin
@@ -1196,6 +1199,9 @@
     if (status[CONVERGED_BIT] !== case_status[2][0])
       fail($sformatf("%s: CONVERGED %0d, expected %0d", case_name, status[CONVERGED_BIT],
                      case_status[2][0]));
+    if (status[OVERFLOW_BIT] !== case_status[2][OVERFLOW_BIT])
+      fail($sformatf("%s: OVERFLOW %0d, expected %0d", case_name, status[OVERFLOW_BIT],
+                     case_status[2][OVERFLOW_BIT]));
     read_expect(ITERATIONS, case_status[0], {case_name, " ITERATIONS"});
     read_expect(LAST_CHANGE, case_status[1], {case_name, " LAST_CHANGE"});
     read_expect(DROPPED, case_status[3], {case_name, " DROPPED"});
@@ -2124,6 +2130,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("cases=%s", case_dir));
     random_state = seed * 32'h9e37_79b9 + 32'h1234_5677;
     if (random_state == 0)
       random_state = 1;
@@ -2159,7 +2166,11 @@
       "ring_reset_status": test_ring_reset_status();
       "both_resets": test_both_resets();
       "drops": test_drops();
-      "status": test_status();
+      "status": begin
+        // the ECO revision's STATUS bit 5 after the base run's status frames
+        test_status();
+        test_overflow();
+      end
       "quadrants": test_quadrants();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
@@ -2169,4 +2180,6 @@
 
   `include "tb/frame_cycles.svh"
 
+  `include "tb/fec_tb_overflow.svh"
+
 endmodule
diff -ruN a/tb/fec_tb_overflow.svh b/tb/fec_tb_overflow.svh
--- a/tb/fec_tb_overflow.svh
+++ b/tb/fec_tb_overflow.svh
@@ -0,0 +1,258 @@
+  // STATUS bit 5 of the ECO revision, judged in every STATUS read, and the overflow sequence
+  // that ends the status run
+
+  // clk edges from a shot's transfer to the add that loads its sum, when intake does not stall
+  localparam int ADD_LATENCY = 8;
+  // ring edges from a change of the core's bit to the first read that must show it, and from
+  // a carrying record's transfer
+  localparam int OVERFLOW_LAG = 9;
+  localparam int OVERFLOW_SEEN_EDGES = 10;
+  // The ring's copy is 0 from the ring cycle after STATUS shows CORE_RESET, which it shows
+  // within 40 ns of the core reset's fall.
+  localparam realtime OVERFLOW_RESET_NS = 50.0;
+  // after a ring reset the first status copy arrives at ring edge 8
+  localparam int RING_FIRST_COPY = 8;
+  localparam int OVERFLOW_RUNS = 4;
+
+  typedef enum int {OVERFLOW_FREE, OVERFLOW_ZERO, OVERFLOW_ONE} overflow_expect_t;
+
+  // the last event that cleared the core's bit: a core reset or a frame start
+  bit overflow_reset_clear = 1'b1;
+  realtime overflow_clear_time = 0;
+  int overflow_epoch = 0;
+  int overflow_frame = 0;
+
+  // the frame's first carrying record, from the case
+  int overflow_carry_index = -1;
+  bit overflow_carry_taken = 1'b0;
+  realtime overflow_carry_time = 0;
+  int overflow_carry_next = 0;
+  int overflow_flow_cycles = 0;
+  bit overflow_bounded = 1'b0;
+  bit overflow_late = 1'b0;
+  realtime overflow_late_time = 0;
+  realtime overflow_start_time = -1.0;
+
+  // reads judged, and where the bit was first seen after the carrying record
+  int overflow_zero_reads = 0;
+  int overflow_one_reads = 0;
+  int overflow_first_edge = 0;
+
+  // ring edges after time from, up to and including the edge at time at
+  function automatic int ring_edges_after(realtime from, realtime at);
+    longint span_ps;
+    span_ps = longint'((at - from) * 1000.0 + 0.5);
+    if (span_ps <= 0)
+      return 0;
+    return int'((span_ps + 9999) / 10000);
+  endfunction
+
+  // events that move the core's bit, seen just after each falling clk edge
+  always @(negedge clk) begin : overflow_tracker
+    #2ps;
+    if (overflow_epoch != reset_epoch) begin
+      overflow_epoch = reset_epoch;
+      overflow_reset_clear = 1'b1;
+      overflow_clear_time = core_reset_fall_time;
+      overflow_carry_index = -1;
+      overflow_carry_taken = 1'b0;
+      overflow_late = 1'b0;
+    end
+    if (frames_opened != overflow_frame && frame_state != IDLE) begin
+      overflow_frame = frames_opened;
+      overflow_reset_clear = 1'b0;
+      overflow_clear_time = $realtime;
+      overflow_carry_index = int'(case_words[11][63:32]) - 1;
+      overflow_carry_taken = 1'b0;
+      overflow_bounded = 1'b0;
+      overflow_late = 1'b0;
+      overflow_zero_reads = 0;
+      overflow_one_reads = 0;
+      overflow_first_edge = 0;
+    end
+
+    // The add is known to land ADD_LATENCY edges after the transfer only when a record was
+    // taken in each of those cycles: any stall behind the record would have dropped shot_ready.
+    if (overflow_carry_index >= 0 && !overflow_carry_taken && shot_next == overflow_carry_index + 1
+        && frame_state != IDLE) begin
+      overflow_carry_taken = 1'b1;
+      overflow_carry_time = $realtime - 2ps + (period_ps / 2) * 1ps;
+      overflow_carry_next = shot_next;
+      overflow_flow_cycles = 0;
+    end
+    else if (overflow_carry_taken && !overflow_bounded && overflow_flow_cycles >= 0) begin
+      if (shot_next == overflow_carry_next + 1 && shot_gap_percent == 0 && !clk_slow) begin
+        overflow_carry_next = shot_next;
+        overflow_flow_cycles++;
+        if (overflow_flow_cycles == ADD_LATENCY)
+          overflow_bounded = 1'b1;
+      end
+      else begin
+        overflow_flow_cycles = -1;
+      end
+    end
+
+    // by the first dose beat the whole intake has long been added
+    if (overflow_carry_taken && !overflow_late && frame_state == WORK && dose_valid === 1'b1) begin
+      overflow_late = 1'b1;
+      overflow_late_time = $realtime;
+    end
+  end
+
+  function automatic overflow_expect_t overflow_expected(realtime at, output string why);
+    realtime set_edge;
+    int since_ring_reset;
+    since_ring_reset = ring_edges_after(ring_reset_rise_time, at);
+    why = "";
+    if (since_ring_reset < RING_FIRST_COPY) begin
+      why = "after a ring reset, before the first status copy";
+      return OVERFLOW_ZERO;
+    end
+    if (at < overflow_clear_time)
+      return OVERFLOW_FREE;
+    if (overflow_reset_clear) begin
+      if (at < overflow_clear_time + OVERFLOW_RESET_NS * 1ns)
+        return OVERFLOW_FREE;
+      why = "after a core reset";
+      return OVERFLOW_ZERO;
+    end
+    if (overflow_carry_taken && at >= overflow_carry_time) begin
+      if (overflow_start_time > overflow_carry_time && at > overflow_start_time)
+        return OVERFLOW_FREE;
+      set_edge = overflow_carry_time + ADD_LATENCY * period_ps * 1ps;
+      if (overflow_bounded && ring_edges_after(set_edge, at) >= OVERFLOW_LAG) begin
+        why = $sformatf("%0d ring edges after the carrying record %0d", ring_edges_after(overflow_carry_time, at),
+                        overflow_carry_index);
+        return OVERFLOW_ONE;
+      end
+      if (overflow_late && at >= overflow_late_time) begin
+        why = "after the carrying record, with the dose factors offered";
+        return OVERFLOW_ONE;
+      end
+      return OVERFLOW_FREE;
+    end
+    if (ring_edges_after(overflow_clear_time, at) >= OVERFLOW_LAG) begin
+      why = overflow_carry_index >= 0 ? "after the frame start, before the carrying record"
+                                      : "in a frame with no carrying record";
+      return OVERFLOW_ZERO;
+    end
+    return OVERFLOW_FREE;
+  endfunction
+
+  // every answer: a START answered DONE lets the next frame start clear the bit
+  task automatic overflow_observe(logic [RING_BITS-1:0] request, logic [31:0] data,
+                                  realtime sample_time);
+    overflow_expect_t expected;
+    string why;
+    if (request[49]) begin
+      if (request[47:32] == CONTROL && request[0] && data == DONE)
+        overflow_start_time = sample_time;
+      return;
+    end
+    if (request[47:32] != STATUS)
+      return;
+    expected = overflow_expected(sample_time, why);
+    if (expected == OVERFLOW_ZERO) begin
+      overflow_zero_reads++;
+      if (data[OVERFLOW_BIT] !== 1'b0)
+        fail($sformatf("%s: STATUS reads OVERFLOW 1 %s (%02h)", case_name, why, data));
+    end
+    else if (expected == OVERFLOW_ONE) begin
+      overflow_one_reads++;
+      if (data[OVERFLOW_BIT] !== 1'b1)
+        fail($sformatf("%s: STATUS reads OVERFLOW 0 %s (%02h)", case_name, why, data));
+    end
+    if (data[OVERFLOW_BIT] === 1'b1 && overflow_carry_taken && overflow_first_edge == 0
+        && sample_time > overflow_carry_time)
+      overflow_first_edge = ring_edges_after(overflow_carry_time, sample_time);
+  endtask
+
+  // STATUS read at every ring edge for a while
+  task automatic overflow_poll(int ring_cycles);
+    poll_start(STATUS, STATUS);
+    ring_idle(ring_cycles);
+    poll_stop();
+  endtask
+
+  // A frame whose pixel crosses full scale at one bypass distance: OVERFLOW reads 0 from the
+  // frame start to the carrying record, then 1 within the bound and to the end of the frame.
+  task automatic overflow_run(int distance);
+    string name;
+    name = $sformatf("overflow_%0d", distance);
+    prepare_frame(name);
+    configure();
+    start_frame();
+    poll_start(STATUS, STATUS);
+    wait_frame_open(2000);
+    wait_frame_done(100000);
+    poll_stop();
+    check_final_status();
+    if (overflow_carry_index < 0)
+      fail($sformatf("%s: the case names no carrying record", name));
+    if (!overflow_bounded)
+      fail($sformatf("%s: intake did not take a record in each of the %0d cycles after the carrying one",
+                     name, ADD_LATENCY));
+    if (overflow_zero_reads == 0)
+      fail($sformatf("%s: no STATUS read between the frame start and the carrying record", name));
+    if (overflow_first_edge == 0 || overflow_first_edge > OVERFLOW_SEEN_EDGES)
+      fail($sformatf("%s: OVERFLOW first read 1 at ring edge %0d after the carrying record", name,
+                     overflow_first_edge));
+    $display("%s: OVERFLOW read 0 in %0d reads from the frame start, first read 1 at ring edge %0d after the carrying record %0d, then 1 in %0d reads",
+             name, overflow_zero_reads, overflow_first_edge, overflow_carry_index, overflow_one_reads);
+  endtask
+
+  // ring reset alone with the core's bit set: 0 at edges 5 to 7, the core's 1 from the first copy
+  task automatic overflow_ring_reset();
+    int ids [12];
+    bit lost;
+    logic [31:0] value;
+    ring_reset_assert();
+    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
+    #2.5ns;
+    for (int i = 0; i < 12; i++)
+      ids[i] = ring_push(1'b0, STATUS, 32'h0);
+    ring_rst_n = 1'b1;
+    for (int i = 0; i < 12; i++) begin
+      ring_wait(ids[i], lost, value);
+      if (i < RING_FIRST_EDGE - 1) begin
+        if (!lost)
+          fail($sformatf("STATUS read at edge %0d after a ring reset was taken", i + 1));
+      end
+      else if (lost) begin
+        fail($sformatf("STATUS read at edge %0d after a ring reset was lost", i + 1));
+      end
+      else if (value[OVERFLOW_BIT] !== (i + 1 >= RING_FIRST_COPY)) begin
+        fail($sformatf("STATUS at edge %0d after a ring reset reads OVERFLOW %0d, expected %0d",
+                       i + 1, value[OVERFLOW_BIT], i + 1 >= RING_FIRST_COPY));
+      end
+    end
+  endtask
+
+  task automatic test_overflow();
+    int ones;
+    int zeros;
+    power_up();
+    kernel_load("flat");
+    for (int distance = 0; distance < OVERFLOW_RUNS; distance++)
+      overflow_run(distance);
+
+    // held with the core idle, and kept through a ring reset alone
+    ones = overflow_one_reads;
+    overflow_poll(20);
+    overflow_ring_reset();
+    overflow_poll(20);
+    if (overflow_one_reads - ones < 30)
+      fail($sformatf("OVERFLOW judged 1 in only %0d reads after the last frame", overflow_one_reads - ones));
+
+    // a core reset alone clears it, in the ring's copy and in the core
+    zeros = overflow_zero_reads;
+    poll_start(STATUS, STATUS);
+    core_reset_pulse();
+    ring_idle(10);
+    poll_stop();
+    wait_core_ready();
+    overflow_poll(30);
+    if (overflow_zero_reads - zeros < 30)
+      fail($sformatf("OVERFLOW judged 0 in only %0d reads after the core reset", overflow_zero_reads - zeros));
+    $display("OVERFLOW held through a ring reset and cleared by a core reset");
+  endtask
diff -ruN a/tests/bench.mk b/tests/bench.mk
--- a/tests/bench.mk
+++ b/tests/bench.mk
@@ -29,13 +29,13 @@
 .PHONY: bench bench-random bench-four-state reset-x proofs cases clean-bench
 
 # two-state, every flop starting at 0
-$(BENCH_DIR)/zero/Vfec_tb: $(BENCH_SOURCES)
+$(BENCH_DIR)/zero/Vfec_tb: $(BENCH_SOURCES) $(wildcard tb/*.svh)
 	mkdir -p $(BENCH_DIR)/zero
 	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/zero $(BENCH_SOURCES) > $(BENCH_DIR)/zero/build.log 2>&1 \
 	  || (tail -40 $(BENCH_DIR)/zero/build.log; exit 1)
 
 # two-state, every flop and memory starting at random (run with +verilator+rand+reset+2)
-$(BENCH_DIR)/random/Vfec_tb: $(BENCH_SOURCES)
+$(BENCH_DIR)/random/Vfec_tb: $(BENCH_SOURCES) $(wildcard tb/*.svh)
 	mkdir -p $(BENCH_DIR)/random
 	$(VERILATOR) $(VERILATOR_FLAGS) --x-assign unique --x-initial unique --Mdir $(BENCH_DIR)/random \
 	  $(BENCH_SOURCES) > $(BENCH_DIR)/random/build.log 2>&1 \
