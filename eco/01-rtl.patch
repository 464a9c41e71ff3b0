diff -ruN a/rtl/guava_detect.sv b/rtl/guava_detect.sv
--- a/rtl/guava_detect.sv
+++ b/rtl/guava_detect.sv
@@ -13,7 +13,8 @@
   output wire        out_valid,
   input  wire        out_ready,
   output wire [63:0] out_data,
-  output wire        out_last
+  output wire        out_last,
+  input  wire [1:0]  neighbor_left
 );
 
   localparam integer DEPTH = 8;
@@ -145,7 +146,9 @@
     end
   endgenerate
 
-  assign out_data = g_entry[0].data;
+  // The search leaves record bits 60:59 at zero. The port carries the running
+  // flags there, which hold still from the first record of an occasion to its end.
+  assign out_data = g_entry[0].data | {3'd0, neighbor_left, 59'd0};
   assign out_last = g_entry[0].last;
 
   // more pending ends than the counter holds would lose an empty record
diff -ruN a/rtl/guava_prach.sv b/rtl/guava_prach.sv
--- a/rtl/guava_prach.sv
+++ b/rtl/guava_prach.sv
@@ -122,6 +122,8 @@
   wire        canceller_done;
   wire        detect_end;
   wire        detect_idle;
+  wire [1:0]  neighbor_left;
+  wire [1:0]  neighbor_left_last;
 
   // ingest to residual banks
   wire         ingest_write;
@@ -404,7 +406,9 @@
     .canceller_mirror (canceller_mirror),
     .canceller_done   (canceller_done),
     .detect_end       (detect_end),
-    .detect_idle      (detect_idle)
+    .detect_idle      (detect_idle),
+    .neighbor_left    (neighbor_left),
+    .neighbor_left_last (neighbor_left_last)
   );
 
   guava_detect u_detect (
@@ -420,7 +424,8 @@
     .out_valid    (m_axis_detection_tvalid),
     .out_ready    (m_axis_detection_tready),
     .out_data     (m_axis_detection_tdata),
-    .out_last     (m_axis_detection_tlast)
+    .out_last     (m_axis_detection_tlast),
+    .neighbor_left (neighbor_left)
   );
 
   guava_registers u_registers (
@@ -456,6 +461,8 @@
     .noise_mean         (noise_mean),
     .above_count        (above_count),
     .cancel_cycles      (cancel_cycles),
+    .neighbor_left      (neighbor_left),
+    .neighbor_left_last (neighbor_left_last),
     .bank_request       (register_bank_request),
     .bank_select        (register_bank_select),
     .bank_antenna       (register_bank_antenna),
diff -ruN a/rtl/guava_registers.sv b/rtl/guava_registers.sv
--- a/rtl/guava_registers.sv
+++ b/rtl/guava_registers.sv
@@ -36,6 +36,8 @@
   input  wire [15:0]  noise_mean,
   input  wire [10:0]  above_count,
   input  wire [15:0]  cancel_cycles,
+  input  wire [1:0]   neighbor_left,
+  input  wire [1:0]   neighbor_left_last,
 
   output reg          bank_request,
   output reg  [1:0]   bank_select,
@@ -158,8 +160,9 @@
     {8{group_status}} & low_hit[7:0]
   };
   wire hit_commit = group_roots & low_hit[4];
+  wire hit_neighbor_left = group_status & low_hit[8];
   wire hit_read_only = hit[SELECT_ID] | hit[SELECT_STATUS] | hit[SELECT_NOISE_MEAN] | hit[SELECT_ABOVE_COUNT] |
-                       hit[SELECT_CANCEL_CYCLES];
+                       hit[SELECT_CANCEL_CYCLES] | hit_neighbor_left;
   wire hit_writable = |hit & ~hit_read_only;
 
   // decode the windows
@@ -198,6 +201,8 @@
   wire commit_write = request_write & hit_commit & commit_valid;
 
   // read multiplexer
+  // NEIGHBOR_LEFT has no decoded select. Its hit comes from the request address,
+  // which holds still from the request to the result.
   wire [31:0] status_word = {21'd0, slot_in_use, 1'b0, loaded, 1'b0, start, occasion_ready, engine_busy};
   // Each select drives the low half of the word, and its copy the high half,
   // to keep each register's loads within limits.
@@ -218,6 +223,7 @@
   wire [31:0] read_ifft_shift = {22'd0, ifft_shift_value};
   wire [31:0] read_power_shift = {27'd0, power_shift_value};
   wire [31:0] read_rebuild_gain = {16'd0, rebuild_gain_value};
+  wire [3:0]  read_neighbor_left = {neighbor_left, neighbor_left_last};
   wire [31:0] plain_read_data;
 
   assign plain_read_data[7:0] =
@@ -238,6 +244,7 @@
       ({8{selected[SELECT_IFFT_SHIFT]}} & read_ifft_shift[7:0]) |
       ({8{selected[SELECT_POWER_SHIFT]}} & read_power_shift[7:0]) |
       ({8{selected[SELECT_REBUILD_GAIN]}} & read_rebuild_gain[7:0]) |
+      {4'd0, {4{hit_neighbor_left}} & read_neighbor_left} |
       stage_read_data[7:0];
 
   assign plain_read_data[15:8] =
diff -ruN a/rtl/guava_sequencer.sv b/rtl/guava_sequencer.sv
--- a/rtl/guava_sequencer.sv
+++ b/rtl/guava_sequencer.sv
@@ -42,7 +42,9 @@
   output reg         canceller_mirror,
   input  wire        canceller_done,
   output reg         detect_end,
-  input  wire        detect_idle
+  input  wire        detect_idle,
+  output reg  [1:0]  neighbor_left,
+  output reg  [1:0]  neighbor_left_last
 );
 
   // one-hot states
@@ -235,6 +237,28 @@
       end
     end
   end
+
+  // Peaks left in the residual: a neighbor search found more qualifying peaks
+  // than its list keeps. The last finished occasion's flags are kept apart,
+  // because the next occasion can start one cycle after occasion_done.
+  wire peaks_left = search_finish & (above_count > {7'd0, list_length});
+
+  always @(posedge unit_clock) begin
+    if (reset) begin
+      neighbor_left <= 2'b00;
+      neighbor_left_last <= 2'b00;
+    end else begin
+      if (occasion_start) begin
+        neighbor_left <= 2'b00;
+      end else begin
+        neighbor_left <= neighbor_left | {peaks_left & (slot == 2'd1), peaks_left & (slot == 2'd0)};
+      end
+
+      if (occasion_done) begin
+        neighbor_left_last <= neighbor_left;
+      end
+    end
+  end
 
   // Each copy of the bank owner drives one group of bank selects, to bound fanout.
   genvar copy;
