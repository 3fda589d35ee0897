diff -ruN a/rtl/fec.sv b/rtl/fec.sv
--- a/rtl/fec.sv
+++ b/rtl/fec.sv
@@ -151,6 +151,7 @@
 
   // crossings
   logic        frame_start;
+  logic        intake_overflow;
   logic [1:0]  cfg_tiles_minus_one;
   logic [5:0]  cfg_density_shift;
   logic [15:0] cfg_initial_dose;
@@ -216,7 +217,7 @@
     .status_last_change          (status_last_change),
     .status_dropped              (status_dropped),
     .status_clamped              (status_clamped),
-    .status_reserved             (1'b0)
+    .status_reserved             (intake_overflow)
   );
 
   // shot intake
@@ -241,6 +242,7 @@
     .clear_done          (clear_done),
     .intake_done         (intake_done),
     .dropped_count       (status_dropped),
+    .overflow            (intake_overflow),
     .flush_valid         (flush_valid),
     .flush_row           (flush_row),
     .flush_word          (flush_word),
diff -ruN a/rtl/top/accumulate_loop.sv b/rtl/top/accumulate_loop.sv
--- a/rtl/top/accumulate_loop.sv
+++ b/rtl/top/accumulate_loop.sv
@@ -4,10 +4,12 @@
 // sum_delay1_q and sum_delay2_q, so a shot in one of those pixels takes the newest of them
 // instead of the file data. The compares and the select decode run a stage early, against
 // the registers that will hold those sums at the add edge, so the loop itself is a select
-// from registers into the 40-bit add.
+// from registers into the 40-bit add. A sum that carries out of bit 39 saturates at full
+// scale, and the carry sets the sticky overflow flag until the next frame start.
 module accumulate_loop (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        frame_start,
 
   // shot at the regfile's read edge
   input  logic        read_valid,
@@ -24,11 +26,16 @@
   output logic [7:0]  add_column,
 
   // write data of each row pair, zero when the pair takes no sum
-  output logic [39:0] write_data [2]
+  output logic [39:0] write_data [2],
+
+  // a sum passed full scale
+  output logic        overflow
 );
 
   logic [39:0] add_area;
   logic [39:0] old_sum;
+  logic [39:0] raw_sum;
+  logic        carry;
   logic [39:0] new_sum;
 
   logic        sum_valid;
@@ -97,7 +104,17 @@
       old_sum = old_sum | ({40{select_file[file]}} & file_data[file]);
   end
 
-  assign new_sum = old_sum + add_area;
+  // saturating add
+  assign {carry, raw_sum} = {1'b0, old_sum} + {1'b0, add_area};
+  assign new_sum = raw_sum | {40{carry}};
+
+  // sticky overflow
+  always_ff @(posedge clk) begin
+    if (!reset_n || frame_start)
+      overflow <= 1'b0;
+    else if (add_valid && carry)
+      overflow <= 1'b1;
+  end
 
   // sum stage
   always_ff @(posedge clk) begin
diff -ruN a/rtl/top/intake.sv b/rtl/top/intake.sv
--- a/rtl/top/intake.sv
+++ b/rtl/top/intake.sv
@@ -23,6 +23,7 @@
   output logic         clear_done,
   output logic         intake_done,
   output logic [15:0]  dropped_count,
+  output logic         overflow,
 
   // map writes
   output logic         flush_valid,
@@ -300,6 +301,7 @@
   accumulate_loop u_loop (
     .clk         (clk),
     .reset_n     (core_reset_n),
+    .frame_start (frame_start),
     .read_valid  (read_valid),
     .read_row    (read_row),
     .read_column (read_column),
@@ -308,7 +310,8 @@
     .add_valid   (add_valid),
     .add_row     (add_row),
     .add_column  (add_column),
-    .write_data  (write_data)
+    .write_data  (write_data),
+    .overflow    (overflow)
   );
 
   // a pair is drained once its last shot has reached the sum stage
