// Amplitude capture test

module capture_tb;
  import guava_pkg::*;

  localparam integer MAX_CASES = 32;
  localparam integer CONFIG_WORDS = 3 + LIST_DEPTH;
  localparam integer SAMPLES = ANTENNAS * POINTS;
  localparam integer EXPECTED_WORDS = 1 + ANTENNAS;
  localparam integer DONE_TIMEOUT = 2000;
  localparam integer DONE_LATENCY = 89 * NPEAK + 1;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg                     reset = 1'b1;
  reg                     start = 1'b0;
  reg [1:0]               pass = 2'd0;
  reg [LIST_DEPTH*10-1:0] list_bins = {LIST_DEPTH*10{1'b0}};
  reg [3:0]               list_length = 4'd0;
  reg [15:0]              rebuild_gain = 16'd0;
  reg                     sample_valid = 1'b0;
  reg [31:0]              sample_data = 32'd0;
  reg [9:0]               sample_bin = 10'd0;
  reg [1:0]               sample_antenna = 2'd0;

  wire                    done;
  wire [NPEAK-1:0]        peak_valid;
  wire [NPEAK*10-1:0]     peak_bin;
  wire [NPEAK*6-1:0]      peak_delta;
  wire [NPEAK*4*32-1:0]   peak_amplitude;

  guava_capture dut (
    .clock          (clock),
    .reset          (reset),
    .scan_enable    (1'b0),
    .start          (start),
    .pass           (pass),
    .list_bins      (list_bins),
    .list_length    (list_length),
    .rebuild_gain   (rebuild_gain),
    .done           (done),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_bin     (sample_bin),
    .sample_antenna (sample_antenna),
    .peak_valid     (peak_valid),
    .peak_bin       (peak_bin),
    .peak_delta     (peak_delta),
    .peak_amplitude (peak_amplitude)
  );

  reg [31:0] count_memory [0:0];
  reg [31:0] config_memory [0:MAX_CASES*CONFIG_WORDS-1];
  reg [63:0] stream_memory [0:MAX_CASES*SAMPLES-1];
  reg [31:0] expected_memory [0:MAX_CASES*NPEAK*EXPECTED_WORDS-1];

  string  vectors;
  integer errors = 0;
  integer done_count = 0;
  integer cycle = 0;
  integer cases;
  integer case_index;
  integer entry;
  integer done_cycle;
  integer last_sample_cycle;
  integer latency;
  integer timeout;
  reg [NPEAK-1:0]      held_valid;
  reg [NPEAK*10-1:0]   held_bin;
  reg [NPEAK*6-1:0]    held_delta;
  reg [NPEAK*128-1:0]  held_amplitude;

  // count cycles and done pulses
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (done === 1'b1) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end else if (done !== 1'b0 && !reset) begin
      errors = errors + 1;
      $error("done is unknown at cycle %0d", cycle);
    end
  end

  task automatic load_case(input integer index);
    integer word;
    begin
      pass = config_memory[index*CONFIG_WORDS][1:0];
      list_length = config_memory[index*CONFIG_WORDS+1][3:0];
      rebuild_gain = config_memory[index*CONFIG_WORDS+2][15:0];
      for (word = 0; word < LIST_DEPTH; word = word + 1) begin
        list_bins[word*10 +: 10] = config_memory[index*CONFIG_WORDS+3+word][9:0];
      end
    end
  endtask

  task automatic pulse_start;
    begin
      @(negedge clock);
      start = 1'b1;
      @(negedge clock);
      start = 1'b0;
    end
  endtask

  // send the samples of one case, stopping after count of them
  task automatic send_stream(input integer index, input integer count);
    integer sample;
    integer gap;
    reg [63:0] word;
    begin
      repeat (12) @(negedge clock);
      for (sample = 0; sample < count; sample = sample + 1) begin
        word = stream_memory[index*SAMPLES+sample];
        for (gap = 0; gap < word[55:48]; gap = gap + 1) begin
          sample_valid = 1'b0;
          sample_data = 32'hxxxxxxxx;
          sample_bin = 10'bx;
          sample_antenna = 2'bx;
          @(negedge clock);
        end
        sample_valid = 1'b1;
        sample_data = word[31:0];
        sample_bin = word[41:32];
        sample_antenna = word[45:44];
        @(negedge clock);
      end
      sample_valid = 1'b0;
      sample_data = 32'hxxxxxxxx;
      sample_bin = 10'bx;
      sample_antenna = 2'bx;
      last_sample_cycle = cycle;
    end
  endtask

  task automatic check_outputs(input integer index);
    integer peak;
    integer antenna;
    reg [31:0] header;
    reg [31:0] amplitude;
    begin
      for (peak = 0; peak < NPEAK; peak = peak + 1) begin
        header = expected_memory[(index*NPEAK+peak)*EXPECTED_WORDS];
        if (peak_valid[peak] !== header[16]) begin
          errors = errors + 1;
          $error("case %0d peak %0d: valid %b, expected %b", index, peak, peak_valid[peak], header[16]);
        end
        if (peak_bin[peak*10 +: 10] !== header[15:6]) begin
          errors = errors + 1;
          $error("case %0d peak %0d: bin %0d, expected %0d", index, peak, peak_bin[peak*10 +: 10], header[15:6]);
        end
        if (peak_delta[peak*6 +: 6] !== header[5:0]) begin
          errors = errors + 1;
          $error("case %0d peak %0d: delta %h, expected %h", index, peak, peak_delta[peak*6 +: 6], header[5:0]);
        end
        for (antenna = 0; antenna < ANTENNAS; antenna = antenna + 1) begin
          amplitude = expected_memory[(index*NPEAK+peak)*EXPECTED_WORDS+1+antenna];
          if (peak_amplitude[(peak*4+antenna)*32 +: 32] !== amplitude) begin
            errors = errors + 1;
            $error("case %0d peak %0d antenna %0d: amplitude %h, expected %h", index, peak, antenna,
                   peak_amplitude[(peak*4+antenna)*32 +: 32], amplitude);
          end
        end
      end
    end
  endtask

  task automatic hold_outputs;
    begin
      held_valid = peak_valid;
      held_bin = peak_bin;
      held_delta = peak_delta;
      held_amplitude = peak_amplitude;
    end
  endtask

  task automatic check_held(input integer index);
    begin
      if (peak_valid !== held_valid || peak_bin !== held_bin || peak_delta !== held_delta
          || peak_amplitude !== held_amplitude) begin
        errors = errors + 1;
        $error("case %0d: outputs changed between done and the next start", index);
      end
    end
  endtask

  // run one case and check it
  task automatic run_case(input integer index);
    integer pulses_before;
    begin
      load_case(index);
      pulse_start;
      pulses_before = done_count;
      send_stream(index, SAMPLES);
      if (done_count != pulses_before) begin
        errors = errors + 1;
        $error("case %0d: done pulses_before the last sample", index);
      end
      timeout = 0;
      while (done_count == pulses_before && timeout < DONE_TIMEOUT) begin
        @(negedge clock);
        timeout = timeout + 1;
      end
      if (done_count != pulses_before + 1) begin
        errors = errors + 1;
        $error("case %0d: %0d done pulses, expected 1", index, done_count - pulses_before);
      end
      latency = done_cycle + 1 - last_sample_cycle;
      if (latency != DONE_LATENCY) begin
        errors = errors + 1;
        $error("case %0d: done %0d cycles after the last sample, expected %0d", index, latency, DONE_LATENCY);
      end
      check_outputs(index);
      hold_outputs;
      repeat (40) @(negedge clock);
      if (done_count != pulses_before + 1) begin
        errors = errors + 1;
        $error("case %0d: done pulsed again", index);
      end
      check_held(index);
      $display("capture: case %0d checked, done %0d cycles after the last sample", index, latency);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/count.hex"}, count_memory);
    $readmemh({vectors, "/config.hex"}, config_memory);
    $readmemh({vectors, "/stream.hex"}, stream_memory);
    $readmemh({vectors, "/expected.hex"}, expected_memory);
    cases = count_memory[0];
    $display("capture: %0d cases", cases);

    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (4) @(negedge clock);

    for (case_index = 0; case_index < cases; case_index = case_index + 1) begin
      if (case_index > 0) begin
        check_held(case_index - 1);
      end

      // abandon one pass by a new start and another by a reset
      if (case_index == 2) begin
        $display("capture: start again halfway through a pass");
        load_case(case_index + 1);
        pulse_start;
        send_stream(case_index + 1, SAMPLES / 2);
      end
      if (case_index == 5) begin
        $display("capture: reset during the estimate");
        load_case(case_index);
        pulse_start;
        send_stream(case_index, SAMPLES);
        repeat (30) @(negedge clock);
        reset = 1'b1;
        @(negedge clock);
        reset = 1'b0;
        entry = done_count;
        repeat (400) @(negedge clock);
        if (done_count != entry) begin
          errors = errors + 1;
          $error("done after a reset");
        end
      end
      run_case(case_index);
    end

    if (done_count != cases) begin
      errors = errors + 1;
      $error("%0d done pulses for %0d cases", done_count, cases);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
