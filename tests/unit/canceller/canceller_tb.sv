// Canceller unit test

module canceller_tb;
  import guava_pkg::*;

  localparam integer MAX_CASES = 16;
  localparam integer MAX_LINES = 1024;
  localparam integer WORDS = RESIDUAL_WORDS;
  localparam integer WRITE_DELAY = 3;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg                   reset = 1'b1;
  reg                   start = 1'b0;
  reg  [1:0]            slot = 2'd0;
  reg                   mirror = 1'b0;
  reg  [NPEAK-1:0]      peak_valid = {NPEAK{1'b0}};
  reg  [NPEAK*10-1:0]   peak_bin = {(NPEAK*10){1'b0}};
  reg  [NPEAK*6-1:0]    peak_delta = {(NPEAK*6){1'b0}};
  reg  [NPEAK*128-1:0]  peak_amplitude = {(NPEAK*128){1'b0}};
  wire                  done;
  wire                  roots_enable;
  wire [7:0]            roots_address;
  reg  [127:0]          roots_data;
  wire                  residual_enable;
  wire                  residual_write;
  wire [7:0]            residual_address;
  wire [511:0]          residual_write_data;
  reg  [511:0]          residual_read_data;
  wire [15:0]           cancel_cycles;

  guava_canceller dut (
    .clock               (clock),
    .reset               (reset),
    .scan_enable         (1'b0),
    .start               (start),
    .slot                (slot),
    .mirror              (mirror),
    .done                (done),
    .peak_valid          (peak_valid),
    .peak_bin            (peak_bin),
    .peak_delta          (peak_delta),
    .peak_amplitude      (peak_amplitude),
    .roots_enable        (roots_enable),
    .roots_address       (roots_address),
    .roots_data          (roots_data),
    .residual_enable     (residual_enable),
    .residual_write      (residual_write),
    .residual_address    (residual_address),
    .residual_write_data (residual_write_data),
    .residual_read_data  (residual_read_data),
    .cancel_cycles       (cancel_cycles)
  );

  // vectors
  reg [31:0]  info [0:0];
  reg [127:0] residual_in [0:MAX_CASES*4*WORDS-1];
  reg [127:0] residual_out [0:MAX_CASES*4*WORDS-1];
  reg [127:0] roots_image [0:MAX_CASES*256-1];
  reg [159:0] peak_lines [0:MAX_CASES*NPEAK-1];
  reg [63:0]  settings [0:MAX_CASES-1];
  reg [31:0]  schedule [0:MAX_CASES*MAX_LINES-1];

  // bank models: read data one cycle after the enable, a write returns the old word
  reg [127:0] residual_bank [0:3][0:255];
  reg [127:0] roots_bank [0:255];
  reg         register_reads = 1'b0;
  integer     bank;

  // Scramble the residual read data in every cycle without an access, so
  // that a sample taken in any cycle but the one after the read is seen.
  always @(posedge clock) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (residual_enable) begin
        residual_read_data[bank*128 +: 128] <= residual_bank[bank][residual_address];
        if (residual_write) begin
          residual_bank[bank][residual_address] <= residual_write_data[bank*128 +: 128];
        end
      end else begin
        residual_read_data[bank*128 +: 128] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Free cycles of the root bank carry register reads of other words, as
  // the bank multiplexer allows during a pass.
  always @(posedge clock) begin
    if (roots_enable) begin
      roots_data <= roots_bank[roots_address];
    end else if (register_reads && ($urandom % 3 == 0)) begin
      roots_data <= roots_bank[$urandom % 256];
    end
  end

  string  vectors;
  integer errors = 0;
  integer cases;
  integer lines;
  integer number;
  integer cycle;
  integer expected_cycles;
  integer abort_cycle;
  integer restart_cycle;
  integer antenna;
  integer word;
  integer peak;
  reg [31:0] expected;
  reg [31:0] observed;

  // check the write-back distance of every word apart from the schedule
  integer clock_count = 0;
  integer read_cycle [0:255];
  integer distance;
  integer address;

  initial begin
    for (address = 0; address < 256; address = address + 1) begin
      read_cycle[address] = -1000;
    end
  end

  always @(posedge clock) begin
    clock_count <= clock_count + 1;
    if (!reset && residual_enable && !residual_write) begin
      read_cycle[residual_address] <= clock_count;
    end
    if (!reset && residual_enable && residual_write) begin
      distance = clock_count - read_cycle[residual_address];
      if (distance != WRITE_DELAY) begin
        errors = errors + 1;
        $error("word %0d written back %0d cycles after its read, expected %0d", residual_address, distance, WRITE_DELAY);
      end
    end
  end

  task check_cycle(input integer line);
    begin
      expected = schedule[line];
      observed = {12'd0, done, roots_enable, roots_enable ? roots_address : 8'd0,
                  residual_enable, residual_write, residual_enable ? residual_address : 8'd0};
      if (observed !== expected) begin
        errors = errors + 1;
        if (errors < 20) begin
          $error("pass %0d cycle %0d: done %b roots %b/%0d residual %b%b/%0d, expected done %b roots %b/%0d residual %b%b/%0d",
                 number, cycle, observed[19], observed[18], observed[17:10], observed[9], observed[8], observed[7:0],
                 expected[19], expected[18], expected[17:10], expected[9], expected[8], expected[7:0]);
        end
      end
    end
  endtask

  task check_idle;
    begin
      if (done !== 1'b0 || roots_enable !== 1'b0 || residual_enable !== 1'b0) begin
        errors = errors + 1;
        $error("pass %0d: bank access or done while idle (done %b roots %b residual %b)",
               number, done, roots_enable, residual_enable);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/info.hex"}, info);
    cases = {24'd0, info[0][7:0]};
    lines = {16'd0, info[0][31:16]};
    if ({24'd0, info[0][15:8]} != NPEAK) begin
      $fatal(1, "vectors are for NPEAK = %0d, the package has %0d", info[0][15:8], NPEAK);
    end
    $readmemh({vectors, "/residual_in.hex"}, residual_in);
    $readmemh({vectors, "/residual_out.hex"}, residual_out);
    $readmemh({vectors, "/roots.hex"}, roots_image);
    $readmemh({vectors, "/peaks.hex"}, peak_lines);
    $readmemh({vectors, "/settings.hex"}, settings);
    $readmemh({vectors, "/schedule.hex"}, schedule);
    $display("canceller: %0d passes at NPEAK = %0d", cases, NPEAK);

    // reset, then check that the unit stays idle
    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (3) begin
      @(negedge clock);
      check_idle();
    end
    register_reads = 1'b1;

    for (number = 0; number < cases; number = number + 1) begin
      for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
        for (word = 0; word < 256; word = word + 1) begin
          residual_bank[antenna][word] = (word < WORDS) ? residual_in[(number*4 + antenna)*WORDS + word] : 128'd0;
        end
      end
      for (word = 0; word < 256; word = word + 1) begin
        roots_bank[word] = roots_image[number*256 + word];
      end
      for (peak = 0; peak < NPEAK; peak = peak + 1) begin
        peak_valid[peak] = peak_lines[number*NPEAK + peak][152];
        peak_bin[peak*10 +: 10] = peak_lines[number*NPEAK + peak][145:136];
        peak_delta[peak*6 +: 6] = peak_lines[number*NPEAK + peak][133:128];
        peak_amplitude[peak*128 +: 128] = peak_lines[number*NPEAK + peak][127:0];
      end
      slot = settings[number][1:0];
      mirror = settings[number][4];
      abort_cycle = {16'd0, settings[number][31:16]};
      restart_cycle = {16'd0, settings[number][63:48]};
      expected_cycles = {16'd0, settings[number][47:32]};

      repeat ({24'd0, settings[number][15:8]}) begin
        check_idle();
        @(negedge clock);
      end

      // run the pass, checking every bank access against the schedule
      $display("canceller: pass %0d, slot %0d, mirror %0d, peaks %b", number, slot, mirror, peak_valid);
      if (restart_cycle != 0) begin
        $display("canceller: pass %0d repeats start in cycle %0d", number, restart_cycle);
      end
      if (abort_cycle != 0) begin
        $display("canceller: pass %0d is stopped by reset in cycle %0d", number, abort_cycle);
      end
      start = 1'b1;
      cycle = 0;
      check_cycle(number*lines);
      @(negedge clock);
      start = 1'b0;
      slot = 2'bxx;
      mirror = 1'bx;
      peak_valid = {NPEAK{1'bx}};
      peak_bin = {(NPEAK*10){1'bx}};
      peak_delta = {(NPEAK*6){1'bx}};
      peak_amplitude = {(NPEAK*128){1'bx}};
      for (cycle = 1; cycle <= expected_cycles && (abort_cycle == 0 || cycle < abort_cycle); cycle = cycle + 1) begin
        check_cycle(number*lines + cycle);
        @(negedge clock);
        start = (cycle + 1 == restart_cycle);
      end

      if (abort_cycle != 0) begin
        // reset for three cycles, then the next pass starts in the first cycle after it
        reset = 1'b1;
        repeat (3) @(negedge clock);
        reset = 1'b0;
        check_idle();
        if (cancel_cycles !== 16'd0) begin
          errors = errors + 1;
          $error("pass %0d: CANCEL_CYCLES %0d after reset, expected 0", number, cancel_cycles);
        end
      end else begin
        if (cancel_cycles !== expected_cycles[15:0]) begin
          errors = errors + 1;
          $error("pass %0d: CANCEL_CYCLES %0d, expected %0d", number, cancel_cycles, expected_cycles);
        end
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
          for (word = 0; word < WORDS; word = word + 1) begin
            if (residual_bank[antenna][word] !== residual_out[(number*4 + antenna)*WORDS + word]) begin
              errors = errors + 1;
              if (errors < 20) begin
                $error("pass %0d antenna %0d word %0d: got %h expected %h", number, antenna, word,
                       residual_bank[antenna][word], residual_out[(number*4 + antenna)*WORDS + word]);
              end
            end
          end
        end
        $display("canceller: pass %0d done after %0d cycles, residual checked", number, cancel_cycles);
      end
    end

    // the unit must stay idle after the last pass
    repeat (20) begin
      check_idle();
      @(negedge clock);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
