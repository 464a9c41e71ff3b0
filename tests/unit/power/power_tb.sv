// Power combining unit test

module power_tb;

  localparam integer CASES = 9;
  localparam integer PASS_SAMPLES = 4 * 1024;
  localparam integer PASS_ACCESSES = 256 + 3 * 512;
  localparam integer TIMEOUT = 200;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg         reset = 1'b1;
  reg         scan_enable = 1'b0;
  reg         start = 1'b0;
  reg  [4:0]  shift = 5'd0;
  wire        done;
  reg         sample_valid = 1'b0;
  reg  [31:0] sample_data = 32'd0;
  reg  [9:0]  sample_bin = 10'd0;
  reg  [1:0]  sample_antenna = 2'd0;
  reg         sample_last = 1'b0;
  wire        profile_enable;
  wire        profile_write;
  wire [7:0]  profile_address;
  wire [63:0] profile_write_data;
  reg  [63:0] profile_read_data;
  wire [15:0] noise_mean;

  guava_power dut (
    .clock              (clock),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .start              (start),
    .shift              (shift),
    .done               (done),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_bin         (sample_bin),
    .sample_antenna     (sample_antenna),
    .sample_last        (sample_last),
    .profile_enable     (profile_enable),
    .profile_write      (profile_write),
    .profile_address    (profile_address),
    .profile_write_data (profile_write_data),
    .profile_read_data  (profile_read_data),
    .noise_mean         (noise_mean)
  );

  reg [31:0] cases [0:CASES-1];
  reg [51:0] samples [0:CASES*PASS_SAMPLES-1];
  reg [75:0] accesses [0:CASES*PASS_ACCESSES-1];
  reg [63:0] profile [0:CASES*256-1];
  reg [15:0] timing [0:1];
  reg [63:0] bank [0:255];
  integer    send_cycle [0:PASS_SAMPLES-1];
  string     vectors;

  integer errors = 0;
  integer case_index = 0;
  integer access_index = 0;
  integer done_count = 0;
  integer done_cycle = 0;
  integer cycle = 0;
  reg     checking = 1'b0;
  reg     discarding = 1'b0;
  integer sent = 0;
  integer gaps = 0;
  integer word;

  // play the profile bank, read data one cycle after the enable and unknown otherwise
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (profile_enable === 1'b1) begin
      profile_read_data <= bank[profile_address];
      if (profile_write === 1'b1) begin
        bank[profile_address] <= profile_write_data;
      end
    end else begin
      profile_read_data <= 64'bx;
    end
  end

  // sample that leads to an access
  function automatic integer access_sample(input integer index);
    integer antenna;
    integer offset;
    begin
      if (index < 256) begin
        access_sample = 4 * index + 3;
      end else begin
        antenna = 1 + (index - 256) / 512;
        offset = (index - 256) % 512;
        access_sample = antenna * 1024 + 4 * (offset / 2) + ((offset % 2) ? 3 : 0);
      end
    end
  endfunction

  // check every access in order
  reg [75:0] expected_access;

  always @(posedge clock) begin
    if (!reset) begin
      if ((profile_enable !== 1'b0 && profile_enable !== 1'b1) || (done !== 1'b0 && done !== 1'b1)) begin
        errors = errors + 1;
        $error("cycle %0d: unknown profile_enable or done", cycle);
      end
      if (profile_enable === 1'b1 && !discarding) begin
        if (!checking || access_index >= PASS_ACCESSES) begin
          errors = errors + 1;
          $error("cycle %0d: profile access outside a pass", cycle);
        end else begin
          expected_access = accesses[case_index*PASS_ACCESSES + access_index];
          if (profile_write !== expected_access[72] || profile_address !== expected_access[71:64]
              || (expected_access[72] && profile_write_data !== expected_access[63:0])) begin
            errors = errors + 1;
            if (errors < 20) begin
              $error("pass %0d access %0d: got %b %h %h expected %h", case_index, access_index,
                     profile_write, profile_address, profile_write_data, expected_access);
            end
          end
          if (cycle != send_cycle[access_sample(access_index)] + timing[0]) begin
            errors = errors + 1;
            if (errors < 20) begin
              $error("pass %0d access %0d: at cycle %0d, its sample at %0d", case_index, access_index,
                     cycle, send_cycle[access_sample(access_index)]);
            end
          end
          access_index = access_index + 1;
        end
      end
      if (done === 1'b1 && !discarding) begin
        done_count = done_count + 1;
        done_cycle = cycle;
        if (!checking || access_index != PASS_ACCESSES || cycle != send_cycle[PASS_SAMPLES-1] + timing[1]) begin
          errors = errors + 1;
          $error("cycle %0d: done after %0d accesses", cycle, access_index);
        end
        if (noise_mean !== cases[case_index][15:0]) begin
          errors = errors + 1;
          $error("pass %0d: noise mean %0d expected %0d", case_index, noise_mean, cases[case_index][15:0]);
        end
      end
    end
  end

  // drive one sample, or junk with valid low
  task automatic send(input integer index, input integer offset);
    reg [51:0] line;
    begin
      line = samples[offset + index];
      sample_valid = 1'b1;
      sample_antenna = line[49:48];
      sample_last = line[44];
      sample_bin = line[41:32];
      sample_data = line[31:0];
      send_cycle[index] = cycle;
      @(negedge clock);
      sample_valid = 1'b0;
      sample_last = $urandom;
      sample_bin = $urandom;
      sample_antenna = $urandom;
      sample_data = $urandom;
    end
  endtask

  task automatic send_junk(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        sample_valid = 1'b1;
        sample_antenna = $urandom;
        sample_last = $urandom;
        sample_bin = $urandom;
        sample_data = $urandom;
        @(negedge clock);
      end
      sample_valid = 1'b0;
    end
  endtask

  integer index;
  integer wait_cycles;
  integer held_mean;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/cases.hex"}, cases);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/accesses.hex"}, accesses);
    $readmemh({vectors, "/profile.hex"}, profile);
    $readmemh({vectors, "/timing.hex"}, timing);
    for (word = 0; word < 256; word = word + 1) begin
      bank[word] = {$urandom, $urandom};
    end

    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (3) @(negedge clock);
    if (noise_mean !== 16'd0) begin
      errors = errors + 1;
      $error("noise mean %h after reset", noise_mean);
    end

    for (case_index = 0; case_index < CASES; case_index = case_index + 1) begin
      shift = cases[case_index][20:16];

      // abort a pass by reset, with outputs still coming, then start the next
      // pass in the first cycle after reset; otherwise send outputs while idle
      if (cases[case_index][28]) begin
        $display("power: pass %0d, reset in the middle of a pass", case_index);
        discarding = 1;
        start = 1'b1;
        @(negedge clock);
        start = 1'b0;
        for (index = 0; index < 1500; index = index + 1) begin
          send(index, case_index * PASS_SAMPLES);
        end
        reset = 1'b1;
        send_junk(1);
        if (profile_enable !== 1'b0 || done !== 1'b0 || noise_mean !== 16'd0) begin
          errors = errors + 1;
          $error("outputs active in reset");
        end
        send_junk(1);
        reset = 1'b0;
        discarding = 0;
      end else begin
        send_junk(50);
        repeat (3) @(negedge clock);
      end

      $display("power: pass %0d, shift %0d, gaps %0d", case_index, shift, cases[case_index][24]);
      access_index = 0;
      done_count = 0;
      gaps = 0;
      checking = 1;
      start = 1'b1;
      @(negedge clock);
      start = 1'b0;
      repeat ($urandom % 4) @(negedge clock);
      for (index = 0; index < PASS_SAMPLES; index = index + 1) begin
        if (cases[case_index][24] && ($urandom % 3 == 0)) begin
          repeat (1 + $urandom % 4) @(negedge clock);
          gaps = gaps + 1;
        end
        send(index, case_index * PASS_SAMPLES);
      end
      wait_cycles = 0;
      while (done_count == 0 && wait_cycles < TIMEOUT) begin
        @(negedge clock);
        wait_cycles = wait_cycles + 1;
      end

      // noise mean holds until the next start
      held_mean = noise_mean;
      send_junk(30);
      repeat (10) @(negedge clock);
      checking = 0;
      if (noise_mean !== held_mean[15:0]) begin
        errors = errors + 1;
        $error("pass %0d: noise mean changed after done", case_index);
      end
      if (done_count != 1) begin
        errors = errors + 1;
        $error("pass %0d: %0d done pulses", case_index, done_count);
      end
      if (access_index != PASS_ACCESSES) begin
        errors = errors + 1;
        $error("pass %0d: %0d profile accesses", case_index, access_index);
      end
      for (word = 0; word < 256; word = word + 1) begin
        if (bank[word] !== profile[case_index*256 + word]) begin
          errors = errors + 1;
          $error("pass %0d: profile word %0d is %h expected %h", case_index, word, bank[word],
                 profile[case_index*256 + word]);
        end
      end
      $display("power: pass %0d, %0d accesses, %0d gaps, noise mean %0d, done %0d cycles after the last sample",
               case_index, access_index, gaps, noise_mean, done_cycle - send_cycle[PASS_SAMPLES-1]);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
