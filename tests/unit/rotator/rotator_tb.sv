// Rotator unit test

module rotator_tb;

  localparam integer CASES = 5;
  localparam integer PASS_SAMPLES = 5 * 1024;
  localparam integer BANK_WORDS = 256;
  localparam integer TIMEOUT = 8000;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg        reset = 1'b1;
  reg        scan_enable = 1'b0;
  reg        start = 1'b0;
  reg  [1:0] slot = 2'd0;
  reg        mirror = 1'b0;
  wire       done;
  wire       residual_enable;
  wire [1:0] residual_antenna;
  wire [7:0] residual_address;
  reg  [127:0] residual_data;
  wire       roots_enable;
  wire [7:0] roots_address;
  reg  [127:0] roots_data;
  wire       sample_valid;
  wire [31:0] sample_data;
  wire       sample_real;

  guava_rotator dut (
    .clock            (clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .start            (start),
    .slot             (slot),
    .mirror           (mirror),
    .done             (done),
    .residual_enable  (residual_enable),
    .residual_antenna (residual_antenna),
    .residual_address (residual_address),
    .residual_data    (residual_data),
    .roots_enable     (roots_enable),
    .roots_address    (roots_address),
    .roots_data       (roots_data),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_real      (sample_real)
  );

  reg [11:0]  cases [0:CASES-1];
  reg [127:0] residual_bank [0:CASES*4*BANK_WORDS-1];
  reg [127:0] roots_bank [0:CASES*BANK_WORDS-1];
  reg [32:0]  expected [0:CASES*PASS_SAMPLES-1];
  reg [15:0]  timing [0:1];
  string      vectors;

  integer errors = 0;
  integer case_index = 0;
  integer sample_index = 0;
  integer done_count = 0;
  integer residual_reads = 0;
  integer roots_reads = 0;
  integer cycle = 0;
  integer start_cycle = 0;
  integer first_cycle = -1;
  integer last_cycle = -1;
  integer gaps = 0;
  reg     checking = 1'b0;
  reg     discarding = 1'b0;
  integer pass_slot = 0;

  // play the banks, read data one cycle after the enable and unknown otherwise
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (residual_enable === 1'b1) begin
      residual_data <= residual_bank[(case_index*4 + residual_antenna)*BANK_WORDS + residual_address];
    end else begin
      residual_data <= 128'bx;
    end
    if (roots_enable === 1'b1) begin
      roots_data <= roots_bank[case_index*BANK_WORDS + roots_address];
    end else begin
      roots_data <= 128'bx;
    end
  end

  // check the memory reads
  always @(posedge clock) begin
    if (!reset) begin
      if ((residual_enable !== 1'b0 && residual_enable !== 1'b1) || (roots_enable !== 1'b0 && roots_enable !== 1'b1)) begin
        errors = errors + 1;
        $error("cycle %0d: unknown memory enable", cycle);
      end
      if ((residual_enable === 1'b1 || roots_enable === 1'b1) && !checking && !discarding) begin
        errors = errors + 1;
        $error("cycle %0d: memory read outside a pass", cycle);
      end
      if (residual_enable === 1'b1 && checking) begin
        if (residual_address !== residual_reads % 210 || residual_antenna !== residual_reads / 210) begin
          errors = errors + 1;
          $error("cycle %0d: residual read of antenna %0d word %0d", cycle, residual_antenna, residual_address);
        end
        residual_reads = residual_reads + 1;
      end
      if (roots_enable === 1'b1 && checking) begin
        roots_reads = roots_reads + 1;
        if (roots_address < 84 * pass_slot || roots_address >= 84 * pass_slot + 84) begin
          errors = errors + 1;
          $error("cycle %0d: root read of word %0d outside slot %0d", cycle, roots_address, pass_slot);
        end
      end
    end
  end

  // check every sample and the done pulse
  always @(posedge clock) begin
    if (!reset) begin
      if ((sample_valid !== 1'b0 && sample_valid !== 1'b1) || (done !== 1'b0 && done !== 1'b1)) begin
        errors = errors + 1;
        $error("cycle %0d: unknown sample_valid or done", cycle);
      end
      if (sample_valid === 1'b1 && !discarding) begin
        if (!checking || sample_index >= PASS_SAMPLES) begin
          errors = errors + 1;
          $error("cycle %0d: sample outside a pass", cycle);
        end else begin
          if ({sample_real, sample_data} !== expected[case_index*PASS_SAMPLES + sample_index]) begin
            errors = errors + 1;
            if (errors < 20) begin
              $error("pass %0d sample %0d: got %h expected %h", case_index, sample_index,
                     {sample_real, sample_data}, expected[case_index*PASS_SAMPLES + sample_index]);
            end
          end
          if (first_cycle < 0) begin
            first_cycle = cycle;
          end else if (cycle != last_cycle + 1) begin
            gaps = gaps + 1;
          end
          last_cycle = cycle;
          sample_index = sample_index + 1;
        end
      end
      if (done === 1'b1 && !discarding) begin
        done_count = done_count + 1;
        if (!checking || sample_index != PASS_SAMPLES || cycle != last_cycle + timing[1]) begin
          errors = errors + 1;
          $error("cycle %0d: done after %0d samples, last sample at %0d", cycle, sample_index, last_cycle);
        end
      end
    end
  end

  integer wait_cycles;
  integer word;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/cases.hex"}, cases);
    $readmemh({vectors, "/residual.hex"}, residual_bank);
    $readmemh({vectors, "/roots.hex"}, roots_bank);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/timing.hex"}, timing);

    // make the bits past tone 838 unknown, since no sample may depend on them
    for (case_index = 0; case_index < CASES; case_index = case_index + 1) begin
      for (word = 0; word < 4 * BANK_WORDS; word = word + 1) begin
        if (word % BANK_WORDS == 209) begin
          residual_bank[case_index*4*BANK_WORDS + word][127:96] = 32'bx;
        end else if (word % BANK_WORDS > 209) begin
          residual_bank[case_index*4*BANK_WORDS + word] = 128'bx;
        end
      end
      for (word = 0; word < BANK_WORDS; word = word + 1) begin
        if (word % 84 == 83 && word < 252) begin
          roots_bank[case_index*BANK_WORDS + word][127:108] = 20'bx;
        end else if (word >= 252) begin
          roots_bank[case_index*BANK_WORDS + word] = 128'bx;
        end
      end
    end

    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (3) @(negedge clock);

    for (case_index = 0; case_index < CASES; case_index = case_index + 1) begin
      slot = cases[case_index][1:0];
      mirror = cases[case_index][4];

      // abort a pass by reset, then start the next pass in the first cycle after it
      if (cases[case_index][8]) begin
        $display("rotator: pass %0d, reset in the middle of a pass", case_index);
        discarding = 1;
        start = 1'b1;
        @(negedge clock);
        start = 1'b0;
        repeat (2500) @(negedge clock);
        reset = 1'b1;
        @(negedge clock);
        if (sample_valid !== 1'b0 || residual_enable !== 1'b0 || roots_enable !== 1'b0 || done !== 1'b0) begin
          errors = errors + 1;
          $error("outputs active in reset");
        end
        @(negedge clock);
        reset = 1'b0;
        discarding = 0;
      end

      $display("rotator: pass %0d, slot %0d, mirror %0d", case_index, slot, mirror);
      sample_index = 0;
      residual_reads = 0;
      roots_reads = 0;
      first_cycle = -1;
      last_cycle = -1;
      gaps = 0;
      done_count = 0;
      checking = 1;
      pass_slot = slot;
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clock);
      start = 1'b0;

      // the command counts only with start
      slot = ~slot;
      mirror = ~mirror;
      wait_cycles = 0;
      while (done_count == 0 && wait_cycles < TIMEOUT) begin
        @(negedge clock);
        wait_cycles = wait_cycles + 1;
      end
      repeat (20) @(negedge clock);
      checking = 0;

      if (done_count != 1) begin
        errors = errors + 1;
        $error("pass %0d: %0d done pulses", case_index, done_count);
      end
      if (sample_index != PASS_SAMPLES) begin
        errors = errors + 1;
        $error("pass %0d: %0d samples", case_index, sample_index);
      end
      if (first_cycle - start_cycle != timing[0]) begin
        errors = errors + 1;
        $error("pass %0d: first sample %0d cycles after start", case_index, first_cycle - start_cycle);
      end
      if (residual_reads != 840 || roots_reads != 336) begin
        errors = errors + 1;
        $error("pass %0d: %0d residual and %0d root reads", case_index, residual_reads, roots_reads);
      end
      $display("rotator: pass %0d, %0d samples, latency %0d, %0d gaps, %0d residual and %0d root reads",
               case_index, sample_index, first_cycle - start_cycle, gaps, residual_reads, roots_reads);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
