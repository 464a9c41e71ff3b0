// Detection record queue test

module detect_tb;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg         reset = 1'b1;
  reg         record_valid = 1'b0;
  reg  [63:0] record_data = 64'd0;
  reg         occasion_end = 1'b0;
  reg         out_ready = 1'b0;
  reg  [1:0]  neighbor_left = 2'b00;
  wire        record_ready;
  wire        idle;
  wire        out_valid;
  wire [63:0] out_data;
  wire        out_last;

  guava_detect dut (
    .clock        (clock),
    .reset        (reset),
    .port_reset   (reset),
    .scan_enable  (1'b0),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .occasion_end (occasion_end),
    .idle         (idle),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .neighbor_left (neighbor_left)
  );

  localparam integer SEND = 0;
  localparam integer SETTLE = 1;
  localparam integer GAP = 2;
  localparam integer DRAIN = 3;
  localparam integer QUEUE = 4;
  localparam integer HOLD = 5;
  localparam integer RESET = 6;
  localparam integer FINISH = 7;

  reg [63:0] words [0:8191];
  reg [64:0] expected [0:4095];
  string     vectors;
  integer    errors = 0;
  integer    cycle = 0;
  integer    pointer = 0;
  integer    occasion = 0;
  integer    header_pointer = 0;
  integer    record_count = 0;
  integer    sent = 0;
  integer    source_mode = 0;
  integer    sink_mode = 0;
  integer    end_with_last = 0;
  integer    reset_occasion = 0;
  integer    drain_first = 0;
  integer    phase = GAP;
  integer    wait_cycles = 0;
  integer    stretch = 0;
  integer    occasion_cycles = 0;
  integer    received = 0;
  integer    expected_total = 0;
  integer    refused = 0;
  integer    owed = 0;
  integer    reset_cycles = 0;
  reg        stalled = 1'b0;
  reg        after_reset = 1'b0;
  reg [64:0] stalled_beat;
  reg [1:0]  occasion_flags = 2'b00;
  integer    flagged_records [0:3];
  integer    flagged_empty [0:3];
  integer    flags;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("cycle %0d, occasion %0d: %s", cycle, occasion, message);
  endtask

  // The sequencer changes its flags only while the queue is idle, before the
  // occasion's first record, so an occasion that starts behind queued records
  // keeps the flags it finds.
  task automatic apply_flags;
    if (idle) begin
      neighbor_left = occasion_flags;
    end
  endtask

  // load the next occasion's header
  task automatic next_occasion;
    if (words[pointer] === 64'hFFFF_FFFF_FFFF_FFFF) begin
      phase = FINISH;
    end else begin
      header_pointer = pointer;
      record_count = words[pointer][15:0];
      source_mode = words[pointer][19:16];
      sink_mode = words[pointer][23:20];
      end_with_last = words[pointer][24];
      reset_occasion = words[pointer][25];
      drain_first = words[pointer][26];
      occasion_flags = words[pointer][28:27];
      pointer = pointer + 1 + record_count;
      sent = 0;
      occasion_cycles = 0;
      phase = (reset_occasion || drain_first) ? DRAIN : SEND;
      if (record_count == 0 && !reset_occasion) begin
        phase = SETTLE;
        wait_cycles = $urandom % 4;
      end
      apply_flags();
    end
  endtask

  // raise reset on the next clock edge
  task automatic raise_reset;
    phase = RESET;
    reset_cycles = 0;
    fork
      begin
        @(posedge clock);
        reset <= 1'b1;
      end
    join_none
  endtask

  // choose the sink's ready for the next edge
  task automatic drive_sink;
    if (phase == QUEUE || phase == HOLD || (phase == SETTLE && reset_occasion)) begin
      out_ready = 1'b0;
    end else if (phase == DRAIN || phase == RESET) begin
      out_ready = 1'b1;
    end else begin
      case (sink_mode)
        0: out_ready = 1'b1;
        1: out_ready = $urandom % 2;
        3: out_ready = occasion_cycles > 150;
        default: begin
          if (stretch == 0) begin
            out_ready = ~out_ready;
            stretch = out_ready ? 1 + ($urandom % 20) : 100 + ($urandom % 300);
          end
          stretch = stretch - 1;
        end
      endcase
    end
  endtask

  // check what leaves the queue in this cycle
  task automatic check_sink;
    if (stalled && (!out_valid || {out_last, out_data} !== stalled_beat)) begin
      fail("output changed before it was accepted");
    end
    stalled = 1'b0;
    if (out_valid && out_ready) begin
      if (received >= expected_total) begin
        fail($sformatf("extra record %b %h", out_last, out_data));
      end else if ({out_last, out_data} !== (expected[received] | {4'd0, neighbor_left, 59'd0})) begin
        fail($sformatf("record %0d with flags %b: got %b %h expected %h", received, neighbor_left, out_last,
                       out_data, expected[received]));
      end
      if (received < expected_total) begin
        if (expected[received] == {1'b1, 64'd0}) begin
          flagged_empty[neighbor_left] = flagged_empty[neighbor_left] + 1;
        end else begin
          flagged_records[neighbor_left] = flagged_records[neighbor_left] + 1;
        end
      end
      received = received + 1;
      owed = owed - 1;
    end else if (out_valid) begin
      stalled = 1'b1;
      stalled_beat = {out_last, out_data};
    end
  endtask

  // drive records and occasion ends
  task automatic drive_source;
    record_valid = 1'b0;
    occasion_end = 1'b0;
    case (phase)
      SEND, QUEUE: begin
        if (sent < record_count && (source_mode == 0 || ($urandom % 3) != 0)) begin
          record_valid = 1'b1;
          record_data = words[header_pointer + 1 + sent];
          if (record_ready) begin
            sent = sent + 1;
            owed = owed + 1;
            if (sent == record_count && end_with_last) begin
              occasion_end = 1'b1;
              phase = GAP;
              wait_cycles = $urandom % 8;
            end
          end else begin
            refused = refused + 1;
            wait_cycles = wait_cycles + 1;
          end
        end
        if (phase == QUEUE && wait_cycles > 60) begin
          if (!out_valid || record_ready) begin
            fail("queue not full before reset");
          end
          raise_reset();
        end else if (sent == record_count && phase != GAP) begin
          phase = SETTLE;
          wait_cycles = $urandom % 4;
        end
      end
      SETTLE: begin
        if (wait_cycles == 0) begin
          occasion_end = 1'b1;
          owed = owed + (record_count == 0);
          phase = reset_occasion ? HOLD : GAP;
          wait_cycles = reset_occasion ? 10 : $urandom % 8;
        end else begin
          wait_cycles = wait_cycles - 1;
        end
      end
      HOLD: begin
        if (wait_cycles == 0) begin
          if (!out_valid) begin
            fail("nothing queued before reset");
          end
          raise_reset();
        end else begin
          wait_cycles = wait_cycles - 1;
        end
      end
      DRAIN: begin
        if (idle) begin
          apply_flags();
          phase = reset_occasion ? QUEUE : SEND;
          wait_cycles = 0;
          occasion_cycles = 0;
        end
      end
      GAP: begin
        if (wait_cycles == 0) begin
          occasion = occasion + 1;
          next_occasion();
        end else begin
          wait_cycles = wait_cycles - 1;
        end
      end
      default: begin
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/occasions.hex"}, words);
    $readmemh({vectors, "/expected.hex"}, expected);
    if ($isunknown(words[0]) || $isunknown(expected[0])) begin
      $fatal(1, "no vectors in %s", vectors);
    end
    for (flags = 0; flags < 4; flags = flags + 1) begin
      flagged_records[flags] = 0;
      flagged_empty[flags] = 0;
    end
    // count the beats of every occasion that is not reset
    expected_total = 0;
    while (words[pointer] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      if (!words[pointer][25]) begin
        expected_total = expected_total + ((words[pointer][15:0] == 0) ? 1 : words[pointer][15:0]);
      end
      pointer = pointer + 1 + words[pointer][15:0];
    end
    pointer = 0;
    $display("detect: %0d records expected", expected_total);

    repeat (3) @(negedge clock);
    reset = 1'b0;
    next_occasion();

    while (phase != FINISH && cycle < 200000) begin
      @(negedge clock);
      cycle = cycle + 1;

      if (phase == RESET) begin
        // hold the sink ready while reset is high
        record_valid = 1'b0;
        occasion_end = 1'b0;
        out_ready = 1'b1;
        stalled = 1'b0;
        if (out_valid || record_ready) begin
          fail("port open in reset");
        end
        reset_cycles = reset_cycles + 1;
        if (reset_cycles == 3) begin
          fork
            begin
              @(posedge clock);
              reset <= 1'b0;
            end
          join_none
          owed = 0;
          after_reset = 1'b1;
          $display("detect: occasion %0d reset with %0d records accepted", occasion, sent);
          occasion = occasion + 1;
          next_occasion();
        end
      end else begin
        // use both ports in the first cycle after reset
        if (after_reset && out_valid) begin
          fail("stale record after reset");
        end
        after_reset = 1'b0;
        if (idle !== (owed == 0)) begin
          fail($sformatf("idle %b with %0d records owed", idle, owed));
        end
        drive_sink();
        check_sink();
        drive_source();
      end
      occasion_cycles = occasion_cycles + 1;
      if (phase == GAP && wait_cycles == 0 && occasion % 8 == 0) begin
        $display("detect: cycle %0d, occasion %0d, %0d records out, %0d refused", cycle, occasion, received, refused);
      end
    end

    // drain the queue
    repeat (40) begin
      @(negedge clock);
      cycle = cycle + 1;
      record_valid = 1'b0;
      occasion_end = 1'b0;
      out_ready = 1'b1;
      check_sink();
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    if (received != expected_total) begin
      fail($sformatf("%0d records out, expected %0d", received, expected_total));
    end
    if (refused == 0) begin
      fail("the queue never refused a record");
    end
    $display("detect: %0d records out, %0d cycles with a record refused", received, refused);

    // every flag value on records and on empty records
    for (flags = 0; flags < 4; flags = flags + 1) begin
      $display("detect: flags %b on %0d records and %0d empty records", flags[1:0], flagged_records[flags],
               flagged_empty[flags]);
      if (flagged_records[flags] == 0 || flagged_empty[flags] == 0) begin
        fail($sformatf("flags %b never seen on both kinds of record", flags[1:0]));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
