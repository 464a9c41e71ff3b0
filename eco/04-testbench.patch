diff -ruN a/tb/guava_prach_tb.sv b/tb/guava_prach_tb.sv
--- a/tb/guava_prach_tb.sv
+++ b/tb/guava_prach_tb.sv
@@ -8,6 +8,7 @@
   localparam logic [15:0] REG_STATUS = 16'h0002;
   localparam logic [15:0] REG_IRQ_STATUS = 16'h0003;
   localparam logic [15:0] REG_IRQ_ENABLE = 16'h0004;
+  localparam logic [15:0] REG_NEIGHBOR_LEFT = 16'h0008;
   localparam logic [15:0] REG_CARRIER = 16'h0010;
   localparam logic [15:0] REG_NCS = 16'h0012;
   localparam logic [15:0] REG_PASS_LIMIT = 16'h0015;
@@ -343,9 +344,9 @@
 
   // fields of a detection record
   function automatic string record_text(input logic [63:0] data, input logic last);
-    return $sformatf("%016h (valid %0b carrier %0d slot %0d mirror %0b window %0d delay %0d noise %0d power %0d) last %0b",
-                     data, data[63], data[58:55], data[54:53], data[52], data[51:42], data[41:32], data[31:16],
-                     data[15:0], last);
+    return $sformatf({"%016h (valid %0b neighbor left %02b carrier %0d slot %0d mirror %0b window %0d delay %0d ",
+                      "noise %0d power %0d) last %0b"}, data, data[63], data[60:59], data[58:55], data[54:53],
+                     data[52], data[51:42], data[41:32], data[31:16], data[15:0], last);
   endfunction
 
   task automatic score_record(input logic [63:0] data, input logic last);
@@ -738,6 +739,39 @@
     end
   endtask
 
+  // value that reads.hex expects of a register after occasion k
+  function automatic logic [31:0] expected_read(input int k, input logic [15:0] address);
+    logic [79:0] item;
+    for (int i = 0; i < read_count[k]; i++) begin
+      item = read_file[read_start[k] + i];
+      if (item[79:64] == address) begin
+        return item[31:0];
+      end
+    end
+    $fatal(1, "%s: occasion %0d has no read of %04h", case_name, k, address);
+    return 32'd0;
+  endfunction
+
+  // wait for the running neighbor flags of an occasion in progress
+  task automatic wait_neighbor_left(input logic [3:0] expected, input string what);
+    logic [31:0] data;
+    logic error;
+    bit aborted;
+    for (int i = 0; i < 400; i++) begin
+      host_access(1'b0, REG_NEIGHBOR_LEFT, 32'd0, data, error, aborted);
+      if (aborted || error !== 1'b0) begin
+        fail($sformatf("%s: NEIGHBOR_LEFT read gave cfg_err %0b, aborted %0b", what, error, aborted));
+        return;
+      end
+      if (data[3:0] === expected) begin
+        $display("%s: NEIGHBOR_LEFT %08h at cycle %0d", what, data, core_cycle);
+        return;
+      end
+      wait_cfg(16);
+    end
+    fail($sformatf("%s: NEIGHBOR_LEFT %08h, never %h", what, data, expected));
+  endtask
+
   task automatic wait_busy();
     logic [31:0] status;
     forever begin
@@ -751,14 +785,15 @@
 
   // reset values of the interface specification
   task automatic check_reset_values(input string what, input logic [31:0] irq_status);
-    logic [15:0] address [13];
-    logic [31:0] value [13];
-    address = '{REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_CARRIER, REG_CARRIER + 16'd1, REG_NCS,
-                REG_CARRIER + 16'd3, REG_CARRIER + 16'd4, REG_PASS_LIMIT, REG_CARRIER + 16'd6, REG_CARRIER + 16'd7,
-                REG_REBUILD_GAIN};
-    value = '{32'd0, 32'd0, irq_status, 32'd0, 32'd0, 32'd0, 32'd13, 32'h600, 32'h1000, 32'd2, 32'h3ff, 32'd8, 32'd39993};
+    logic [15:0] address [14];
+    logic [31:0] value [14];
+    address = '{REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_NEIGHBOR_LEFT, REG_CARRIER,
+                REG_CARRIER + 16'd1, REG_NCS, REG_CARRIER + 16'd3, REG_CARRIER + 16'd4, REG_PASS_LIMIT,
+                REG_CARRIER + 16'd6, REG_CARRIER + 16'd7, REG_REBUILD_GAIN};
+    value = '{32'd0, 32'd0, irq_status, 32'd0, 32'd0, 32'd0, 32'd0, 32'd13, 32'h600, 32'h1000, 32'd2, 32'h3ff, 32'd8,
+              32'd39993};
     $display("%s: checking the reset values", what);
-    for (int i = 0; i < 13; i++) begin
+    for (int i = 0; i < 14; i++) begin
       reg_check(address[i], 32'hffff_ffff, value[i], $sformatf("reset value %s", what));
     end
   endtask
@@ -783,13 +818,14 @@
   task automatic check_register_rules();
     logic [31:0] data;
     $display("register rules: refused accesses");
-    reg_read(16'h0008, data, 1'b1);
+    reg_read(16'h0009, data, 1'b1);
     if (data !== 32'd0) begin
       fail($sformatf("unlisted address read %08h with cfg_err, expected 0", data));
     end
     reg_write(16'h0100, 32'h1, 1'b1);
     reg_write(REG_ID, 32'h1, 1'b1);
     reg_write(REG_STATUS, 32'h7, 1'b1);
+    reg_write(REG_NEIGHBOR_LEFT, 32'hf, 1'b1);
     reg_write(REG_RESIDUAL, 32'h1, 1'b1);
     reg_read(REG_ROOT_COMMIT, data, 1'b1);
     if (data !== 32'd0) begin
@@ -891,7 +927,7 @@
 
   task automatic run_windows();
     load_case("windows");
-    watchdog_cycles = 200000;
+    watchdog_cycles = 250000;
     power_up();
     init_port();
     ready_mode = READY_RANDOM;
@@ -1076,8 +1112,23 @@
     forget_records();
   endtask
 
-  // core reset mid-packet, with the FIFO full, and mid-occasion
+  // NEIGHBOR_LEFT in an access raised during the core reset
+  task automatic neighbor_left_after_reset(input string what);
+    logic [31:0] data;
+    logic error;
+    bit aborted;
+    host_access(1'b0, REG_NEIGHBOR_LEFT, 32'd0, data, error, aborted);
+    if (aborted || error !== 1'b0 || data !== 32'd0) begin
+      fail($sformatf("%s: first access read NEIGHBOR_LEFT %08h err %0b, expected 0", what, data, error));
+    end else begin
+      $display("%s: first access read NEIGHBOR_LEFT %08h", what, data);
+    end
+  endtask
+
+  // core reset mid-packet, with the FIFO full, mid-occasion, and with the neighbor flags set
   task automatic run_core_reset();
+    logic [31:0] last_flags;
+    logic [31:0] running_flags;
     load_case("core_reset");
     watchdog_cycles = 500000;
     power_up();
@@ -1142,6 +1193,26 @@
 
     // a good occasion
     run_occasion(3);
+
+    // flags of a finished occasion, then the running ones of the next, cut by a reset
+    run_occasion(4);
+    run_occasion_start(5);
+    wait_tones();
+    wait_busy();
+    last_flags = expected_read(4, REG_NEIGHBOR_LEFT);
+    running_flags = expected_read(5, REG_NEIGHBOR_LEFT);
+    wait_neighbor_left({2'b00, last_flags[1:0]}, "running flags cleared at the start");
+    wait_neighbor_left({running_flags[3:2], last_flags[1:0]}, "running flags set by the slot 0 search");
+    $display("core reset with the neighbor flags set at cycle %0d", core_cycle);
+    fork
+      reset_core_held();
+      begin
+        wait_cfg(2);
+        neighbor_left_after_reset("access raised during the core reset");
+      end
+    join
+    wait_core(200);
+    init_port();
   endtask
 
   task automatic run_occasion_start(input int k);
@@ -1159,6 +1230,7 @@
     logic [31:0] data;
     logic [31:0] stage0;
     logic [31:0] stage1;
+    logic [31:0] flags;
     logic error;
     bit aborted;
     load_case("cfg_reset");
@@ -1213,18 +1285,66 @@
     wait_done(0);
     check_reads(0);
     report_occasion(0);
+
+    // flags on both slots, then a register port reset alone
+    run_occasion(1);
+    flags = expected_read(1, REG_NEIGHBOR_LEFT);
+    reset_cfg(5);
+    wait_cfg(4);
+    reg_check(REG_NEIGHBOR_LEFT, 32'hf, flags, "NEIGHBOR_LEFT kept across the register port reset");
+  endtask
+
+  // Occasions k and k + 1 back to back. The records of k are held until START
+  // and the tones of k + 1 wait, so k + 1 starts in the cycle after the DONE of k.
+  task automatic run_back_to_back(input int k);
+    logic [31:0] status;
+    logic [31:0] flags;
+    ready_hold = 1'b1;
+    program_settings(k);
+    start_occasion(k);
+    expect_records(k);
+    expect_records(k + 1);
+    offer_tones(k);
+    offer_tones(k + 1);
+    load_roots(k);
+    wait_busy();
+    program_settings(k + 1);
+    start_occasion(k + 1);
+    load_roots(k + 1);
+    wait_tones();
+
+    // release the records once the next occasion waits for them alone
+    read_status(status);
+    if (status[2:0] !== 3'b111 || records_seen[k] != 0 || detection_valid !== 1'b1) begin
+      fail($sformatf("back to back: STATUS %08h, %0d records taken, tvalid %0b before the release", status,
+                     records_seen[k], detection_valid));
+    end else begin
+      $display("back to back: STATUS %08h, records of occasion %0d held at cycle %0d", status, k, core_cycle);
+    end
+    ready_hold = 1'b0;
+    wait_done(k);
+
+    // Occasion k + 1 leaves no peaks, so its running flags read 0 once it has started.
+    flags = expected_read(k, REG_NEIGHBOR_LEFT) & 32'h3;
+    reg_check(REG_NEIGHBOR_LEFT, 32'hf, flags, "NEIGHBOR_LEFT after the first DONE");
+    reg_check(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY of the next occasion");
+    report_occasion(k);
+    wait_done(k + 1);
+    check_reads(k + 1);
+    report_occasion(k + 1);
   endtask
 
   task automatic run_backpressure();
     load_case("backpressure");
-    watchdog_cycles = 200000;
+    watchdog_cycles = 250000;
     power_up();
     init_port();
     tone_gap_percent = 30;
     ready_mode = READY_STRETCH;
-    for (int k = 0; k < occasions; k++) begin
+    for (int k = 0; k < 2; k++) begin
       run_occasion(k);
     end
+    run_back_to_back(2);
   endtask
 
   // The saturation occasions, then the time-domain occasions on the same power-up, so that
