diff -ruN a/tests/unit/detect/detect_tb.sv b/tests/unit/detect/detect_tb.sv
--- a/tests/unit/detect/detect_tb.sv
+++ b/tests/unit/detect/detect_tb.sv
@@ -10,6 +10,7 @@
   reg  [63:0] record_data = 64'd0;
   reg         occasion_end = 1'b0;
   reg         out_ready = 1'b0;
+  reg  [1:0]  neighbor_left = 2'b00;
   wire        record_ready;
   wire        idle;
   wire        out_valid;
@@ -29,7 +30,8 @@
     .out_valid    (out_valid),
     .out_ready    (out_ready),
     .out_data     (out_data),
-    .out_last     (out_last)
+    .out_last     (out_last),
+    .neighbor_left (neighbor_left)
   );
 
   localparam integer SEND = 0;
@@ -68,12 +70,25 @@
   reg        stalled = 1'b0;
   reg        after_reset = 1'b0;
   reg [64:0] stalled_beat;
+  reg [1:0]  occasion_flags = 2'b00;
+  integer    flagged_records [0:3];
+  integer    flagged_empty [0:3];
+  integer    flags;
 
   task automatic fail(input string message);
     errors = errors + 1;
     $error("cycle %0d, occasion %0d: %s", cycle, occasion, message);
   endtask
 
+  // The sequencer changes its flags only while the queue is idle, before the
+  // occasion's first record, so an occasion that starts behind queued records
+  // keeps the flags it finds.
+  task automatic apply_flags;
+    if (idle) begin
+      neighbor_left = occasion_flags;
+    end
+  endtask
+
   // load the next occasion's header
   task automatic next_occasion;
     if (words[pointer] === 64'hFFFF_FFFF_FFFF_FFFF) begin
@@ -86,6 +101,7 @@
       end_with_last = words[pointer][24];
       reset_occasion = words[pointer][25];
       drain_first = words[pointer][26];
+      occasion_flags = words[pointer][28:27];
       pointer = pointer + 1 + record_count;
       sent = 0;
       occasion_cycles = 0;
@@ -94,6 +110,7 @@
         phase = SETTLE;
         wait_cycles = $urandom % 4;
       end
+      apply_flags();
     end
   endtask
 
@@ -140,8 +157,16 @@
     if (out_valid && out_ready) begin
       if (received >= expected_total) begin
         fail($sformatf("extra record %b %h", out_last, out_data));
-      end else if ({out_last, out_data} !== expected[received]) begin
-        fail($sformatf("record %0d: got %b %h expected %h", received, out_last, out_data, expected[received]));
+      end else if ({out_last, out_data} !== (expected[received] | {4'd0, neighbor_left, 59'd0})) begin
+        fail($sformatf("record %0d with flags %b: got %b %h expected %h", received, neighbor_left, out_last,
+                       out_data, expected[received]));
+      end
+      if (received < expected_total) begin
+        if (expected[received] == {1'b1, 64'd0}) begin
+          flagged_empty[neighbor_left] = flagged_empty[neighbor_left] + 1;
+        end else begin
+          flagged_records[neighbor_left] = flagged_records[neighbor_left] + 1;
+        end
       end
       received = received + 1;
       owed = owed - 1;
@@ -205,6 +230,7 @@
       end
       DRAIN: begin
         if (idle) begin
+          apply_flags();
           phase = reset_occasion ? QUEUE : SEND;
           wait_cycles = 0;
           occasion_cycles = 0;
@@ -229,6 +255,13 @@
     end
     $readmemh({vectors, "/occasions.hex"}, words);
     $readmemh({vectors, "/expected.hex"}, expected);
+    if ($isunknown(words[0]) || $isunknown(expected[0])) begin
+      $fatal(1, "no vectors in %s", vectors);
+    end
+    for (flags = 0; flags < 4; flags = flags + 1) begin
+      flagged_records[flags] = 0;
+      flagged_empty[flags] = 0;
+    end
     // count the beats of every occasion that is not reset
     expected_total = 0;
     while (words[pointer] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
@@ -310,6 +343,15 @@
     end
     $display("detect: %0d records out, %0d cycles with a record refused", received, refused);
 
+    // every flag value on records and on empty records
+    for (flags = 0; flags < 4; flags = flags + 1) begin
+      $display("detect: flags %b on %0d records and %0d empty records", flags[1:0], flagged_records[flags],
+               flagged_empty[flags]);
+      if (flagged_records[flags] == 0 || flagged_empty[flags] == 0) begin
+        fail($sformatf("flags %b never seen on both kinds of record", flags[1:0]));
+      end
+    end
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tests/unit/detect/vectors.py b/tests/unit/detect/vectors.py
--- a/tests/unit/detect/vectors.py
+++ b/tests/unit/detect/vectors.py
@@ -18,8 +18,10 @@
 
 
 class Occasion:
-    def __init__(self, records, source=BACK_TO_BACK, sink=READY_ALWAYS, end_with_last=0, reset=0, drain=0):
+    def __init__(self, records, source=BACK_TO_BACK, sink=READY_ALWAYS, end_with_last=0, reset=0, drain=0,
+                 flags=0):
         self.records = records
+        self.flags = flags
         self.drain = drain
         self.source = source
         self.sink = sink
@@ -32,7 +34,8 @@
                   | (self.sink << 20)
                   | (self.end_with_last << 24)
                   | (self.reset << 25)
-                  | (self.drain << 26))
+                  | (self.drain << 26)
+                  | (self.flags << 27))
         return [header] + self.records
 
     def stream(self):
@@ -89,6 +92,10 @@
                              source=generator.randint(0, 1),
                              sink=generator.randint(0, 2),
                              end_with_last=int(count > 0 and generator.random() < 0.2)))
+
+    # Neighbor flags, which the testbench ORs into bits 60:59 of what leaves the queue.
+    for index, occasion in enumerate(plan):
+        occasion.flags = index % 4 if index < 20 else generator.randint(0, 3)
     return plan
 
 
diff -ruN a/tests/unit/registers/registers_tb.sv b/tests/unit/registers/registers_tb.sv
--- a/tests/unit/registers/registers_tb.sv
+++ b/tests/unit/registers/registers_tb.sv
@@ -16,6 +16,7 @@
   localparam [15:0] NOISE_MEAN = 16'h0005;
   localparam [15:0] ABOVE_COUNT = 16'h0006;
   localparam [15:0] CANCEL_CYCLES = 16'h0007;
+  localparam [15:0] NEIGHBOR_LEFT = 16'h0008;
   localparam [15:0] CARRIER = 16'h0010;
   localparam [15:0] PASS_LIMIT = 16'h0015;
   localparam [15:0] ROOT_STAGE0 = 16'h0020;
@@ -58,6 +59,9 @@
   reg  [15:0] noise_mean = 16'h1234;
   reg  [10:0] above_count = 11'd77;
   reg  [15:0] cancel_cycles = 16'd901;
+  reg  [1:0]  neighbor_left = 2'b00;
+  reg  [1:0]  neighbor_left_last = 2'b00;
+  reg  [1:0]  neighbor_set = 2'b00;
 
   wire         bank_request;
   wire [1:0]   bank_select;
@@ -102,6 +106,8 @@
     .noise_mean         (noise_mean),
     .above_count        (above_count),
     .cancel_cycles      (cancel_cycles),
+    .neighbor_left      (neighbor_left),
+    .neighbor_left_last (neighbor_left_last),
     .bank_request       (bank_request),
     .bank_select        (bank_select),
     .bank_antenna       (bank_antenna),
@@ -113,6 +119,23 @@
     .bank_read_data     (bank_read_data)
   );
 
+  // neighbor flags as the sequencer keeps them
+  always @(posedge clock) begin
+    if (reset) begin
+      neighbor_left <= 2'b00;
+      neighbor_left_last <= 2'b00;
+    end else begin
+      if (occasion_start) begin
+        neighbor_left <= 2'b00;
+      end else begin
+        neighbor_left <= neighbor_left | neighbor_set;
+      end
+      if (occasion_done) begin
+        neighbor_left_last <= neighbor_left;
+      end
+    end
+  end
+
   // engine traffic that competes for the banks
   reg          ingest_write = 1'b0;
   reg          rotator_roots_enable = 1'b0;
@@ -321,6 +344,109 @@
     write_check(ROOT_COMMIT, (slot << 8) | index, expect_error);
   endtask
 
+  // read NEIGHBOR_LEFT with an occasion event in the access's perform cycle, or a cycle either side
+  task automatic neighbor_event_read(input integer which, input integer offset, input reg [3:0] expected);
+    @(negedge clock);
+    access_write = 1'b0;
+    access_address = NEIGHBOR_LEFT;
+    access_request = 1'b1;
+    fork
+      begin
+        repeat (WRITE_CYCLE + offset) @(negedge clock);
+        if (which == 0) begin
+          occasion_start = 1'b1;
+        end else begin
+          occasion_done = 1'b1;
+        end
+        @(negedge clock);
+        occasion_start = 1'b0;
+        occasion_done = 1'b0;
+      end
+      begin
+        @(negedge clock);
+        access_request = 1'b0;
+        while (!access_done) @(negedge clock);
+        read_value = access_read_data;
+        read_error = access_error;
+      end
+    join
+    if (read_error || read_value !== {28'd0, expected}) begin
+      fail($sformatf("NEIGHBOR_LEFT read with occasion %s at offset %0d: %h error %b, expected %h",
+                     which == 0 ? "start" : "done", offset, read_value, read_error, expected));
+    end
+  endtask
+
+  task automatic neighbor_flags_check;
+    reg [3:0] value;
+    integer   flags;
+    integer   which;
+    integer   offset;
+
+    // every value of the running and the last flags
+    for (flags = 0; flags < 16; flags = flags + 1) begin
+      value = flags;
+      @(negedge clock);
+      neighbor_left = value[3:2];
+      neighbor_left_last = value[1:0];
+      read_check(NEIGHBOR_LEFT, {28'd0, value}, 1'b0);
+    end
+
+    // other registers with every flag set
+    read_check(ID, 32'h4750_0001, 1'b0);
+    read_check(CONTROL, 32'd0, 1'b0);
+    read_check(STATUS, 32'd0, 1'b0);
+    read_check(NOISE_MEAN, 32'h1234, 1'b0);
+    read_check(ABOVE_COUNT, 32'd77, 1'b0);
+    read_check(CANCEL_CYCLES, 32'd901, 1'b0);
+    read_check(16'h0009, 32'd0, 1'b1);
+    read_check(16'h0028, 32'd0, 1'b1);
+    read_check(PASS_LIMIT, {29'd0, pass_limit}, 1'b0);
+
+    // a write is refused and leaves the flags
+    write_check(NEIGHBOR_LEFT, 32'd0, 1'b1);
+    read_check(NEIGHBOR_LEFT, 32'hf, 1'b0);
+
+    // set, copy at the occasion end, clear at the next start
+    @(negedge clock);
+    neighbor_left = 2'b00;
+    neighbor_left_last = 2'b00;
+    read_check(NEIGHBOR_LEFT, 32'h0, 1'b0);
+    @(negedge clock);
+    neighbor_set = 2'b01;
+    @(negedge clock);
+    neighbor_set = 2'b00;
+    read_check(NEIGHBOR_LEFT, 32'h4, 1'b0);
+    pulse(1);
+    read_check(NEIGHBOR_LEFT, 32'h5, 1'b0);
+    pulse(0);
+    read_check(NEIGHBOR_LEFT, 32'h1, 1'b0);
+    @(negedge clock);
+    neighbor_set = 2'b10;
+    @(negedge clock);
+    neighbor_set = 2'b00;
+    read_check(NEIGHBOR_LEFT, 32'h9, 1'b0);
+    pulse(1);
+    read_check(NEIGHBOR_LEFT, 32'ha, 1'b0);
+
+    // The value is taken in the perform cycle, so an event in that cycle is not yet seen.
+    for (which = 0; which < 2; which = which + 1) begin
+      for (offset = -1; offset <= 1; offset = offset + 1) begin
+        @(negedge clock);
+        neighbor_left = 2'b10;
+        neighbor_left_last = 2'b01;
+        if (offset < 0) begin
+          value = (which == 0) ? 4'b0001 : 4'b1010;
+        end else begin
+          value = 4'b1001;
+        end
+        neighbor_event_read(which, offset, value);
+      end
+    end
+    pulse(0);
+    pulse(1);
+    read_check(NEIGHBOR_LEFT, 32'h0, 1'b0);
+  endtask
+
   reg [127:0] word;
   reg [127:0] roots_copy [0:255];
   reg [31:0]  settings [0:8];
@@ -364,6 +490,7 @@
     read_check(NOISE_MEAN, 32'h1234, 1'b0);
     read_check(ABOVE_COUNT, 32'd77, 1'b0);
     read_check(CANCEL_CYCLES, 32'd901, 1'b0);
+    read_check(NEIGHBOR_LEFT, 32'd0, 1'b0);
     for (index = 0; index < 9; index = index + 1) begin
       read_check(CARRIER + index, defaults[index], 1'b0);
     end
@@ -373,7 +500,8 @@
     end
 
     $display("registers: errors");
-    read_check(16'h0008, 32'd0, 1'b1);
+    read_check(16'h0009, 32'd0, 1'b1);
+    read_check(16'h000f, 32'd0, 1'b1);
     read_check(16'h0019, 32'd0, 1'b1);
     read_check(16'h0025, 32'd0, 1'b1);
     read_check(16'h0040, 32'd0, 1'b1);
@@ -385,6 +513,8 @@
     write_check(ID, 32'd1, 1'b1);
     write_check(STATUS, 32'd1, 1'b1);
     write_check(NOISE_MEAN, 32'd1, 1'b1);
+    write_check(NEIGHBOR_LEFT, 32'hffff_ffff, 1'b1);
+    write_check(16'h0009, 32'd1, 1'b1);
     write_check(RESIDUAL, 32'd1, 1'b1);
     write_check(ROOTS, 32'd1, 1'b1);
     write_check(PROFILE, 32'd1, 1'b1);
@@ -614,6 +744,9 @@
     read_check(STATUS, 32'd2, 1'b0);
     occasion_ready = 1'b0;
 
+    $display("registers: NEIGHBOR_LEFT");
+    neighbor_flags_check();
+
     $display("registers: reset restores every register");
     write_check(CONTROL, 32'd1, 1'b0);
     write_check(IRQ_ENABLE, 32'd3, 1'b0);
diff -ruN a/tests/unit/sequencer/sequencer_tb.sv b/tests/unit/sequencer/sequencer_tb.sv
--- a/tests/unit/sequencer/sequencer_tb.sv
+++ b/tests/unit/sequencer/sequencer_tb.sv
@@ -48,6 +48,8 @@
   reg         canceller_done = 1'b0;
   wire        detect_end;
   reg         detect_idle = 1'b1;
+  wire [1:0]  neighbor_left;
+  wire [1:0]  neighbor_left_last;
 
   guava_sequencer dut (
     .clock            (clock),
@@ -87,7 +89,9 @@
     .canceller_mirror (canceller_mirror),
     .canceller_done   (canceller_done),
     .detect_end       (detect_end),
-    .detect_idle      (detect_idle)
+    .detect_idle      (detect_idle),
+    .neighbor_left    (neighbor_left),
+    .neighbor_left_last (neighbor_left_last)
   );
 
   integer errors = 0;
@@ -100,6 +104,7 @@
   reg [3:0] lengths [0:3];
   integer   search_index = 0;
   integer   load_delay [0:2];
+  reg       force_left = 1'b0;
 
   task automatic fail(input string message);
     errors = errors + 1;
@@ -132,6 +137,20 @@
     end
   end
 
+  // Peak count at a search's done: equal to the list length, above it by one,
+  // below it, far above it with low bits under it, or anywhere above it.
+  function automatic [10:0] draw_above(input reg [3:0] length);
+    integer choice;
+    choice = force_left ? 3 : $urandom % 8;
+    case (choice)
+      3: draw_above = {7'd0, length} + 11'd1 + 11'($urandom % 100);
+      4: draw_above = (length == 4'd0) ? 11'd0 : {7'd0, length} - 11'd1;
+      5: draw_above = 11'(16 * (1 + $urandom % 100)) + 11'($urandom % (length + 1));
+      6: draw_above = {7'd0, length} + 11'd1;
+      default: draw_above = {7'd0, length};
+    endcase
+  endfunction
+
   // unit models with random latencies
   integer rotator_count = -1;
   integer power_count = -1;
@@ -144,6 +163,8 @@
   reg [1:0] held_search_slot;
   reg       held_search_mirror;
   reg       held_search_neighbor;
+  reg       search_real = 1'b0;
+  reg [3:0] drawn_length;
   reg [1:0] held_capture_pass;
   reg [1:0] held_canceller_slot;
   reg       held_canceller_mirror;
@@ -196,9 +217,17 @@
       held_search_neighbor = search_neighbor;
     end else if (search_count == 0) begin
       search_done <= 1'b1;
+      search_real <= 1'b1;
       search_count = -1;
-      list_length <= search_neighbor ? lengths[search_index % 4] : 4'd0;
+      drawn_length = search_neighbor ? lengths[search_index % 4] : 4'd0;
+      list_length <= drawn_length;
+      above_count <= search_neighbor ? draw_above(drawn_length) : 11'd1 + 11'($urandom % 2047);
       search_index = search_index + 1;
+    end else if (search_count < 0 && (rotator_count > 0 || canceller_count > 0) && $urandom % 16 == 0) begin
+      // A done outside a search, with more peaks than the list holds, must leave the flags alone.
+      search_done <= 1'b1;
+      search_real <= 1'b0;
+      above_count <= 11'd1000;
     end else if (search_count > 0) begin
       search_count = search_count - 1;
       if (search_slot !== held_search_slot || search_mirror !== held_search_mirror ||
@@ -252,6 +281,68 @@
     end
   end
 
+  // neighbor flags as the sequencer must keep them
+  reg [1:0] model_left = 2'b00;
+  reg [1:0] model_last = 2'b00;
+  integer   flag_mismatches = 0;
+  integer   sets [0:3];
+  integer   equal_clear = 0;
+  integer   wide_clear = 0;
+  integer   below_clear = 0;
+  integer   own_above = 0;
+  integer   stray_clear = 0;
+  integer   start_clears = 0;
+  integer   lasts [0:3];
+
+  initial begin
+    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
+      sets[slot_index] = 0;
+      lasts[slot_index] = 0;
+    end
+  end
+
+  always @(posedge clock) begin
+    if (reset) begin
+      model_left <= 2'b00;
+      model_last <= 2'b00;
+    end else begin
+      if (occasion_start) begin
+        model_left <= 2'b00;
+        start_clears = start_clears + (model_left != 2'b00);
+      end else if (search_done && search_real && held_search_slot != 2'd2) begin
+        if (above_count > {7'd0, list_length}) begin
+          model_left[held_search_slot] <= 1'b1;
+          if (!model_left[held_search_slot]) begin
+            sets[2 * held_search_slot + held_search_mirror] = sets[2 * held_search_slot + held_search_mirror] + 1;
+            wide_clear = wide_clear + (above_count >= 16 && above_count[3:0] <= list_length);
+          end
+        end else if (!model_left[held_search_slot]) begin
+          equal_clear = equal_clear + (above_count == {7'd0, list_length});
+          below_clear = below_clear + (above_count < {7'd0, list_length});
+        end
+      end else if (search_done && search_real) begin
+        own_above = own_above + (above_count > {7'd0, list_length});
+      end else if (search_done) begin
+        stray_clear = stray_clear + (model_left != 2'b11);
+      end
+      if (occasion_done) begin
+        model_last <= model_left;
+        lasts[model_left] = lasts[model_left] + 1;
+      end
+    end
+  end
+
+  // compare the flags in every cycle
+  always @(negedge clock) begin
+    if (neighbor_left !== model_left || neighbor_left_last !== model_last) begin
+      flag_mismatches = flag_mismatches + 1;
+      if (flag_mismatches <= 5) begin
+        fail($sformatf("neighbor flags %b, last %b, expected %b, last %b", neighbor_left, neighbor_left_last,
+                       model_left, model_last));
+      end
+    end
+  end
+
   // log every command and event
   always @(posedge clock) begin
     if (!reset) begin
@@ -366,6 +457,7 @@
     for (occasion = 0; occasion < OCCASIONS; occasion = occasion + 1) begin
       next_neighbor_enable = occasion % 4;
       next_pass_limit = 1 + (occasion / 4) % 4;
+      force_left = (occasion == OCCASIONS - 1);
       for (root = 0; root < 4; root = root + 1) begin
         lengths[root] = $urandom % (LIST_DEPTH + 1);
       end
@@ -413,11 +505,15 @@
     $display("sequencer: reset in the middle of an occasion");
     next_neighbor_enable = 2'b11;
     next_pass_limit = 3'd4;
+    force_left = 1'b1;
     @(negedge clock);
     slot_loaded = 3'b111;
     occasion_ready = 1'b1;
     start_pending = 1'b1;
     repeat (400) @(negedge clock);
+    if (neighbor_left == 2'b00 || neighbor_left_last == 2'b00) begin
+      fail($sformatf("reset test needs flags set, running %b, last %b", neighbor_left, neighbor_left_last));
+    end
     reset = 1'b1;
     occasion_ready = 1'b0;
     start_pending = 1'b0;
@@ -427,12 +523,29 @@
     if (engine_busy || slot_in_use != 3'b000 || residual_owner != 2'd0 || rotator_start || search_start) begin
       fail("sequencer not idle after reset");
     end
+    if (neighbor_left != 2'b00 || neighbor_left_last != 2'b00) begin
+      fail("neighbor flags not cleared by reset");
+    end
     repeat (200) @(negedge clock);
     if (engine_busy) begin
       fail("occasion started after reset without START");
     end
     seen.delete();
 
+    // report and check the flag cases seen
+    $display("sequencer: flag sets from slot 0 root %0d, mirror %0d, slot 1 root %0d, mirror %0d", sets[0], sets[1],
+             sets[2], sets[3]);
+    $display("sequencer: no set on equal %0d, below %0d, own slot %0d, done outside a search %0d", equal_clear,
+             below_clear, own_above, stray_clear);
+    $display("sequencer: sets with low bits under the length %0d, clears at the start %0d", wide_clear, start_clears);
+    $display("sequencer: last flags 00 %0d, 01 %0d, 10 %0d, 11 %0d, %0d flag mismatches", lasts[0], lasts[1], lasts[2],
+             lasts[3], flag_mismatches);
+    if (sets[0] == 0 || sets[1] == 0 || sets[2] == 0 || sets[3] == 0 || equal_clear == 0 || below_clear == 0 ||
+        own_above == 0 || stray_clear == 0 || wide_clear == 0 || start_clears == 0 || lasts[1] == 0 ||
+        lasts[2] == 0 || lasts[3] == 0) begin
+      fail("a neighbor flag case was never seen");
+    end
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
