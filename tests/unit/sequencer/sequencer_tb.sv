// Sequencer unit test

module sequencer_tb;

  import guava_pkg::*;

  localparam integer OCCASIONS = 24;
  localparam integer TIMEOUT = 4000000;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg         reset = 1'b1;
  reg         scan_enable = 1'b0;
  reg         occasion_ready = 1'b0;
  reg         start_pending = 1'b0;
  reg  [2:0]  slot_loaded = 3'b000;
  reg  [1:0]  neighbor_enable = 2'b00;
  reg  [2:0]  pass_limit = 3'd2;
  wire        occasion_start;
  wire        occasion_done;
  wire [2:0]  slot_in_use;
  wire [2:0]  slot_done;
  wire        engine_busy;
  wire        residual_release;
  wire [1:0]  residual_owner;
  wire        rotator_start;
  wire [1:0]  rotator_slot;
  wire        rotator_mirror;
  reg         rotator_done = 1'b0;
  wire        ifft_start;
  wire        power_start;
  reg         power_done = 1'b0;
  wire        search_start;
  wire [1:0]  search_neighbor_copies;
  wire        search_neighbor = search_neighbor_copies[0];
  wire        search_mirror;
  wire [1:0]  search_slot;
  reg         search_done = 1'b0;
  reg  [3:0]  list_length = 4'd0;
  reg  [10:0] above_count = 11'd0;
  wire        capture_start;
  wire [1:0]  capture_pass;
  reg         capture_done = 1'b0;
  wire        canceller_start;
  wire [1:0]  canceller_slot;
  wire        canceller_mirror;
  reg         canceller_done = 1'b0;
  wire        detect_end;
  reg         detect_idle = 1'b1;
  wire [1:0]  neighbor_left;
  wire [1:0]  neighbor_left_last;

  guava_sequencer dut (
    .clock            (clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .occasion_ready   (occasion_ready),
    .start_pending    (start_pending),
    .slot_loaded      (slot_loaded),
    .neighbor_enable  (neighbor_enable),
    .pass_limit       (pass_limit),
    .occasion_start   (occasion_start),
    .occasion_done    (occasion_done),
    .slot_in_use      (slot_in_use),
    .slot_done        (slot_done),
    .engine_busy      (engine_busy),
    .residual_release (residual_release),
    .residual_owner   (residual_owner),
    .rotator_start    (rotator_start),
    .rotator_slot     (rotator_slot),
    .rotator_mirror   (rotator_mirror),
    .rotator_done     (rotator_done),
    .ifft_start       (ifft_start),
    .power_start      (power_start),
    .power_done       (power_done),
    .search_start     (search_start),
    .search_neighbor  (search_neighbor_copies),
    .search_mirror    (search_mirror),
    .search_slot      (search_slot),
    .search_done      (search_done),
    .list_length      (list_length),
    .above_count      (above_count),
    .capture_start    (capture_start),
    .capture_pass     (capture_pass),
    .capture_done     (capture_done),
    .canceller_start  (canceller_start),
    .canceller_slot   (canceller_slot),
    .canceller_mirror (canceller_mirror),
    .canceller_done   (canceller_done),
    .detect_end       (detect_end),
    .detect_idle      (detect_idle),
    .neighbor_left    (neighbor_left),
    .neighbor_left_last (neighbor_left_last)
  );

  integer errors = 0;
  string  seen [$];
  string  expected [$];

  // settings that the next occasion copies at its start
  reg [1:0] next_neighbor_enable = 2'b00;
  reg [2:0] next_pass_limit = 3'd2;
  reg [3:0] lengths [0:3];
  integer   search_index = 0;
  integer   load_delay [0:2];
  reg       force_left = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%0t: %s", $time, message);
  endtask

  initial begin
    #(TIMEOUT);
    fail("timeout");
    $display("BENCH FAIL %0d", errors);
    $finish;
  end

  // shadows copy at the occasion start, as the register file does
  always @(posedge clock) begin
    if (occasion_start) begin
      neighbor_enable <= next_neighbor_enable;
      pass_limit <= next_pass_limit;
      start_pending <= 1'b0;
    end
  end

  // loaded flags: set by the test, cleared by slot_done
  integer slot_index;
  always @(posedge clock) begin
    for (slot_index = 0; slot_index < 3; slot_index = slot_index + 1) begin
      if (slot_done[slot_index]) begin
        slot_loaded[slot_index] <= 1'b0;
      end
    end
  end

  // Peak count at a search's done: equal to the list length, above it by one,
  // below it, far above it with low bits under it, or anywhere above it.
  function automatic [10:0] draw_above(input reg [3:0] length);
    integer choice;
    choice = force_left ? 3 : $urandom % 8;
    case (choice)
      3: draw_above = {7'd0, length} + 11'd1 + 11'($urandom % 100);
      4: draw_above = (length == 4'd0) ? 11'd0 : {7'd0, length} - 11'd1;
      5: draw_above = 11'(16 * (1 + $urandom % 100)) + 11'($urandom % (length + 1));
      6: draw_above = {7'd0, length} + 11'd1;
      default: draw_above = {7'd0, length};
    endcase
  endfunction

  // unit models with random latencies
  integer rotator_count = -1;
  integer power_count = -1;
  integer search_count = -1;
  integer capture_count = -1;
  integer canceller_count = -1;
  integer detect_count = -1;
  reg [1:0] held_rotator_slot;
  reg       held_rotator_mirror;
  reg [1:0] held_search_slot;
  reg       held_search_mirror;
  reg       held_search_neighbor;
  reg       search_real = 1'b0;
  reg [3:0] drawn_length;
  reg [1:0] held_capture_pass;
  reg [1:0] held_canceller_slot;
  reg       held_canceller_mirror;

  always @(posedge clock) begin
    rotator_done <= 1'b0;
    power_done <= 1'b0;
    search_done <= 1'b0;
    capture_done <= 1'b0;
    canceller_done <= 1'b0;

    if (rotator_start) begin
      if (rotator_count >= 0) begin
        fail("rotator started while busy");
      end
      if (!ifft_start) begin
        fail("rotator started without the IFFT");
      end
      rotator_count = 20 + $urandom % 60;
      held_rotator_slot = rotator_slot;
      held_rotator_mirror = rotator_mirror;
    end else if (ifft_start) begin
      fail("IFFT started without the rotator");
    end else if (rotator_count == 0) begin
      rotator_done <= 1'b1;
      rotator_count = -1;
    end else if (rotator_count > 0) begin
      rotator_count = rotator_count - 1;
      if (rotator_slot !== held_rotator_slot || rotator_mirror !== held_rotator_mirror) begin
        fail("rotator command changed before done");
      end
      if (residual_owner !== 2'd1) begin
        fail($sformatf("residual owner %0d during a rotator pass", residual_owner));
      end
    end

    if (power_start) begin
      power_count = 30 + $urandom % 90;
    end else if (power_count == 0) begin
      power_done <= 1'b1;
      power_count = -1;
    end else if (power_count > 0) begin
      power_count = power_count - 1;
    end

    if (search_start) begin
      search_count = 5 + $urandom % 40;
      held_search_slot = search_slot;
      held_search_mirror = search_mirror;
      held_search_neighbor = search_neighbor;
    end else if (search_count == 0) begin
      search_done <= 1'b1;
      search_real <= 1'b1;
      search_count = -1;
      drawn_length = search_neighbor ? lengths[search_index % 4] : 4'd0;
      list_length <= drawn_length;
      above_count <= search_neighbor ? draw_above(drawn_length) : 11'd1 + 11'($urandom % 2047);
      search_index = search_index + 1;
    end else if (search_count < 0 && (rotator_count > 0 || canceller_count > 0) && $urandom % 16 == 0) begin
      // A done outside a search, with more peaks than the list holds, must leave the flags alone.
      search_done <= 1'b1;
      search_real <= 1'b0;
      above_count <= 11'd1000;
    end else if (search_count > 0) begin
      search_count = search_count - 1;
      if (search_slot !== held_search_slot || search_mirror !== held_search_mirror ||
          search_neighbor !== held_search_neighbor) begin
        fail("search command changed before done");
      end
      if (residual_owner !== 2'd0) begin
        fail("residual owner set during a search");
      end
    end

    if (capture_start) begin
      capture_count = 30 + $urandom % 90;
      held_capture_pass = capture_pass;
    end else if (capture_count == 0) begin
      capture_done <= 1'b1;
      capture_count = -1;
    end else if (capture_count > 0) begin
      capture_count = capture_count - 1;
      if (capture_pass !== held_capture_pass) begin
        fail("capture pass changed before done");
      end
    end

    if (canceller_start) begin
      canceller_count = 10 + $urandom % 40;
      held_canceller_slot = canceller_slot;
      held_canceller_mirror = canceller_mirror;
    end else if (canceller_count == 0) begin
      canceller_done <= 1'b1;
      canceller_count = -1;
    end else if (canceller_count > 0) begin
      canceller_count = canceller_count - 1;
      if (canceller_slot !== held_canceller_slot || canceller_mirror !== held_canceller_mirror) begin
        fail("canceller command changed before done");
      end
      if (residual_owner !== 2'd2) begin
        fail($sformatf("residual owner %0d during a cancel pass", residual_owner));
      end
    end

    // detections drop idle at the edge that takes detect_end
    if (detect_end) begin
      detect_idle <= 1'b0;
      detect_count = $urandom % 20;
    end else if (detect_count == 0) begin
      detect_idle <= 1'b1;
      detect_count = -1;
    end else if (detect_count > 0) begin
      detect_count = detect_count - 1;
    end
  end

  // neighbor flags as the sequencer must keep them
  reg [1:0] model_left = 2'b00;
  reg [1:0] model_last = 2'b00;
  integer   flag_mismatches = 0;
  integer   sets [0:3];
  integer   equal_clear = 0;
  integer   wide_clear = 0;
  integer   below_clear = 0;
  integer   own_above = 0;
  integer   stray_clear = 0;
  integer   start_clears = 0;
  integer   lasts [0:3];

  initial begin
    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
      sets[slot_index] = 0;
      lasts[slot_index] = 0;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      model_left <= 2'b00;
      model_last <= 2'b00;
    end else begin
      if (occasion_start) begin
        model_left <= 2'b00;
        start_clears = start_clears + (model_left != 2'b00);
      end else if (search_done && search_real && held_search_slot != 2'd2) begin
        if (above_count > {7'd0, list_length}) begin
          model_left[held_search_slot] <= 1'b1;
          if (!model_left[held_search_slot]) begin
            sets[2 * held_search_slot + held_search_mirror] = sets[2 * held_search_slot + held_search_mirror] + 1;
            wide_clear = wide_clear + (above_count >= 16 && above_count[3:0] <= list_length);
          end
        end else if (!model_left[held_search_slot]) begin
          equal_clear = equal_clear + (above_count == {7'd0, list_length});
          below_clear = below_clear + (above_count < {7'd0, list_length});
        end
      end else if (search_done && search_real) begin
        own_above = own_above + (above_count > {7'd0, list_length});
      end else if (search_done) begin
        stray_clear = stray_clear + (model_left != 2'b11);
      end
      if (occasion_done) begin
        model_last <= model_left;
        lasts[model_left] = lasts[model_left] + 1;
      end
    end
  end

  // compare the flags in every cycle
  always @(negedge clock) begin
    if (neighbor_left !== model_left || neighbor_left_last !== model_last) begin
      flag_mismatches = flag_mismatches + 1;
      if (flag_mismatches <= 5) begin
        fail($sformatf("neighbor flags %b, last %b, expected %b, last %b", neighbor_left, neighbor_left_last,
                       model_left, model_last));
      end
    end
  end

  // log every command and event
  always @(posedge clock) begin
    if (!reset) begin
      if (occasion_start) begin
        seen.push_back("start");
        if (!(occasion_ready & start_pending)) begin
          fail("occasion started without ready and START");
        end
      end
      if (rotator_start & power_start) begin
        seen.push_back($sformatf("correlate %0d %0d", rotator_slot, rotator_mirror));
        if (slot_in_use != (3'b001 << rotator_slot)) begin
          fail($sformatf("slot_in_use %b during slot %0d", slot_in_use, rotator_slot));
        end
      end
      if (rotator_start & capture_start) begin
        seen.push_back($sformatf("capture %0d %0d %0d", rotator_slot, rotator_mirror, capture_pass));
      end
      if (residual_release) begin
        seen.push_back("release");
      end
      if (search_start) begin
        seen.push_back($sformatf("search %0d %0d %0d", search_slot, search_mirror, search_neighbor));
      end
      if (canceller_start) begin
        seen.push_back($sformatf("cancel %0d %0d", canceller_slot, canceller_mirror));
      end
      for (slot_index = 0; slot_index < 3; slot_index = slot_index + 1) begin
        if (slot_done[slot_index]) begin
          seen.push_back($sformatf("slot done %0d", slot_index));
        end
      end
      if (detect_end) begin
        seen.push_back("detect end");
      end
      if (occasion_done) begin
        seen.push_back("done");
        if (!detect_idle) begin
          fail("occasion done while detections busy");
        end
      end
      if (|(slot_in_use & ~slot_loaded)) begin
        fail($sformatf("slot in use %b without its loaded flag %b", slot_in_use, slot_loaded));
      end
      if (!engine_busy && (rotator_start || search_start || canceller_start)) begin
        fail("command while not busy");
      end
    end
  end

  // expected sequence of one occasion
  task automatic expect_occasion(input reg [1:0] enables, input integer limit);
    integer slot;
    integer mirror;
    integer pass;
    integer passes;
    integer root;
    root = 0;
    expected.push_back("start");
    for (slot = 0; slot < 2; slot = slot + 1) begin
      if (enables[slot]) begin
        for (mirror = 0; mirror < 2; mirror = mirror + 1) begin
          expected.push_back($sformatf("correlate %0d %0d", slot, mirror));
          expected.push_back($sformatf("search %0d %0d 1", slot, mirror));
          passes = (lengths[root] + NPEAK - 1) / NPEAK;
          if (passes > limit) begin
            passes = limit;
          end
          for (pass = 0; pass < passes; pass = pass + 1) begin
            expected.push_back($sformatf("capture %0d %0d %0d", slot, mirror, pass));
            expected.push_back($sformatf("cancel %0d %0d", slot, mirror));
          end
          root = root + 1;
        end
        expected.push_back($sformatf("slot done %0d", slot));
      end
    end
    expected.push_back("correlate 2 0");
    expected.push_back("search 2 0 0");
    expected.push_back("correlate 2 1");
    expected.push_back("release");
    expected.push_back("search 2 1 0");
    expected.push_back("slot done 2");
    expected.push_back("detect end");
    expected.push_back("done");
  endtask

  task automatic compare(input string name);
    integer index;
    if (seen.size() != expected.size()) begin
      fail($sformatf("%s: %0d events, expected %0d", name, seen.size(), expected.size()));
    end
    for (index = 0; index < seen.size() && index < expected.size(); index = index + 1) begin
      if (seen[index] != expected[index]) begin
        fail($sformatf("%s: event %0d is '%s', expected '%s'", name, index, seen[index], expected[index]));
        break;
      end
    end
    seen.delete();
    expected.delete();
  endtask

  integer occasion;
  integer slot;
  integer root;
  integer cycles;

  initial begin
    repeat (4) @(negedge clock);
    reset = 1'b0;

    for (occasion = 0; occasion < OCCASIONS; occasion = occasion + 1) begin
      next_neighbor_enable = occasion % 4;
      next_pass_limit = 1 + (occasion / 4) % 4;
      force_left = (occasion == OCCASIONS - 1);
      for (root = 0; root < 4; root = root + 1) begin
        lengths[root] = $urandom % (LIST_DEPTH + 1);
      end
      search_index = 0;
      $display("sequencer: occasion %0d, neighbors %b, pass limit %0d, lists %0d %0d %0d %0d", occasion,
               next_neighbor_enable, next_pass_limit, lengths[0], lengths[1], lengths[2], lengths[3]);
      expect_occasion(next_neighbor_enable, next_pass_limit);

      // Slots are loaded at different times, some only after the occasion has started.
      for (slot = 0; slot < 3; slot = slot + 1) begin
        load_delay[slot] = (occasion % 3 == slot) ? 300 + $urandom % 400 : 0;
      end
      @(negedge clock);
      for (slot = 0; slot < 3; slot = slot + 1) begin
        if (load_delay[slot] == 0) begin
          slot_loaded[slot] = 1'b1;
        end
      end
      occasion_ready = 1'b1;
      start_pending = 1'b1;
      cycles = 0;
      while (!occasion_done) begin
        @(negedge clock);
        cycles = cycles + 1;
        for (slot = 0; slot < 3; slot = slot + 1) begin
          if (load_delay[slot] != 0 && cycles == load_delay[slot]) begin
            slot_loaded[slot] = 1'b1;
          end
        end
        if (residual_release) begin
          occasion_ready = 1'b0;
        end
        if (!engine_busy && cycles > 2) begin
          fail("engine_busy low during the occasion");
        end
      end
      @(negedge clock);
      if (engine_busy) begin
        fail("engine_busy high after occasion_done");
      end
      repeat (3) @(negedge clock);
      compare($sformatf("occasion %0d", occasion));
    end

    $display("sequencer: reset in the middle of an occasion");
    next_neighbor_enable = 2'b11;
    next_pass_limit = 3'd4;
    force_left = 1'b1;
    @(negedge clock);
    slot_loaded = 3'b111;
    occasion_ready = 1'b1;
    start_pending = 1'b1;
    repeat (400) @(negedge clock);
    if (neighbor_left == 2'b00 || neighbor_left_last == 2'b00) begin
      fail($sformatf("reset test needs flags set, running %b, last %b", neighbor_left, neighbor_left_last));
    end
    reset = 1'b1;
    occasion_ready = 1'b0;
    start_pending = 1'b0;
    repeat (3) @(negedge clock);
    reset = 1'b0;
    @(negedge clock);
    if (engine_busy || slot_in_use != 3'b000 || residual_owner != 2'd0 || rotator_start || search_start) begin
      fail("sequencer not idle after reset");
    end
    if (neighbor_left != 2'b00 || neighbor_left_last != 2'b00) begin
      fail("neighbor flags not cleared by reset");
    end
    repeat (200) @(negedge clock);
    if (engine_busy) begin
      fail("occasion started after reset without START");
    end
    seen.delete();

    // report and check the flag cases seen
    $display("sequencer: flag sets from slot 0 root %0d, mirror %0d, slot 1 root %0d, mirror %0d", sets[0], sets[1],
             sets[2], sets[3]);
    $display("sequencer: no set on equal %0d, below %0d, own slot %0d, done outside a search %0d", equal_clear,
             below_clear, own_above, stray_clear);
    $display("sequencer: sets with low bits under the length %0d, clears at the start %0d", wide_clear, start_clears);
    $display("sequencer: last flags 00 %0d, 01 %0d, 10 %0d, 11 %0d, %0d flag mismatches", lasts[0], lasts[1], lasts[2],
             lasts[3], flag_mismatches);
    if (sets[0] == 0 || sets[1] == 0 || sets[2] == 0 || sets[3] == 0 || equal_clear == 0 || below_clear == 0 ||
        own_above == 0 || stray_clear == 0 || wide_clear == 0 || start_clears == 0 || lasts[1] == 0 ||
        lasts[2] == 0 || lasts[3] == 0) begin
      fail("a neighbor flag case was never seen");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
