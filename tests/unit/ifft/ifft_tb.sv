// IFFT unit test

module ifft_tb;

  localparam integer PASSES = 5;
  localparam integer BLOCKS = 5;
  localparam integer POINTS = 1024;
  localparam integer PASS_INPUTS = BLOCKS * POINTS;
  localparam integer PASS_OUTPUTS = 4 * POINTS;
  localparam integer ABORTED_INPUTS = 1500;
  localparam integer RESTARTED_INPUTS = 700;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg        reset = 1'b1;
  reg        start = 1'b0;
  reg [9:0]  shift = 10'd0;
  reg        in_valid = 1'b0;
  reg [31:0] in_data = 32'd0;
  reg        in_real = 1'b0;
  wire        out_valid;
  wire [31:0] out_data;
  wire [9:0]  out_bin;
  wire [1:0]  out_antenna;
  wire        out_last;

  guava_ifft dut (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (1'b0),
    .start       (start),
    .shift       (shift),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_real     (in_real),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_bin     (out_bin),
    .out_antenna (out_antenna),
    .out_last    (out_last)
  );

  reg [47:0] inputs [0:PASSES*PASS_INPUTS-1];
  reg [31:0] expected [0:PASSES*PASS_OUTPUTS-1];
  reg [9:0]  shifts [0:PASSES-1];
  reg [31:0] timing [0:1];
  integer    latency;
  integer    fill;
  string     vectors;

  integer cycle = 0;
  integer input_cycle [0:PASS_INPUTS-1];
  integer input_count = 0;
  integer output_count = 0;
  integer current_pass = -1;
  integer errors = 0;
  integer checked = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  function automatic [9:0] reverse(input [9:0] value);
    integer index;
    for (index = 0; index < 10; index = index + 1) begin
      reverse[index] = value[9 - index];
    end
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $error("pass %0d output %0d: %s", current_pass, output_count, message);
  endtask

  // record when each input is taken
  always @(posedge clock) begin
    if (in_valid) begin
      input_cycle[input_count] = cycle;
      input_count = input_count + 1;
    end
  end

  // check every output against the model
  always @(posedge clock) begin
    if (!reset && out_valid) begin
      if (current_pass < 0 || output_count >= PASS_OUTPUTS) begin
        fail("output outside a pass");
      end else begin
        if (out_bin !== reverse(output_count[9:0])) begin
          fail($sformatf("bin %0d, expected %0d", out_bin, reverse(output_count[9:0])));
        end
        if (out_antenna !== output_count[11:10]) begin
          fail($sformatf("antenna %0d, expected %0d", out_antenna, output_count[11:10]));
        end
        if (out_last !== (output_count % POINTS == POINTS - 1)) begin
          fail($sformatf("last %b", out_last));
        end
        if (out_data !== expected[current_pass * PASS_OUTPUTS + {output_count[11:10], reverse(output_count[9:0])}]) begin
          fail($sformatf("data %h, expected %h", out_data,
                         expected[current_pass * PASS_OUTPUTS + {output_count[11:10], reverse(output_count[9:0])}]));
        end
        if (cycle - input_cycle[output_count + fill] !== latency) begin
          fail($sformatf("latency %0d cycles", cycle - input_cycle[output_count + fill]));
        end
        checked = checked + 1;
        output_count = output_count + 1;
      end
    end
    if (!reset && out_last && !out_valid) begin
      fail("last without valid");
    end
    if (!reset && $isunknown({out_valid, out_bin, out_antenna, out_last})) begin
      fail("unknown control output");
    end
  end

  // send one pass, or its first samples only
  task automatic send_pass(input integer pass, input integer limit);
    integer index;
    integer gap;
    @(negedge clock);
    shift = shifts[pass];
    start = 1'b1;
    @(negedge clock);
    start = 1'b0;
    current_pass = pass;
    input_count = 0;
    output_count = 0;
    for (index = 0; index < limit; index = index + 1) begin
      for (gap = 0; gap < inputs[pass * PASS_INPUTS + index][47:40]; gap = gap + 1) begin
        in_valid = 1'b0;
        @(negedge clock);
      end
      in_valid = 1'b1;
      in_data = inputs[pass * PASS_INPUTS + index][31:0];
      in_real = inputs[pass * PASS_INPUTS + index][32];
      @(negedge clock);
    end
    in_valid = 1'b0;
    in_data = 32'hxxxxxxxx;
    in_real = 1'bx;
  endtask

  integer pass;
  integer wait_start;
  integer completed = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/ifft_input.hex"}, inputs);
    $readmemh({vectors, "/ifft_expected.hex"}, expected);
    $readmemh({vectors, "/ifft_shift.hex"}, shifts);
    $readmemh({vectors, "/ifft_timing.hex"}, timing);
    latency = timing[0];
    fill = timing[1];
    $display("ifft: latency %0d cycles after input %0d of the block", latency, fill);

    repeat (4) @(negedge clock);
    reset = 1'b0;

    for (pass = 0; pass < PASSES; pass = pass + 1) begin
      $display("ifft: pass %0d, shift %h", pass, shifts[pass]);
      send_pass(pass, PASS_INPUTS);
      wait_start = cycle;
      while (output_count < PASS_OUTPUTS && cycle - wait_start < 2 * PASS_INPUTS) begin
        @(negedge clock);
      end
      if (output_count == PASS_OUTPUTS) begin
        completed = completed + 1;
      end else begin
        fail("outputs missing");
      end
      if (pass == 1) begin
        // abort the next pass in mid-traffic with a reset, then run it in full
        $display("ifft: pass %0d cut by reset after %0d samples", pass + 1, ABORTED_INPUTS);
        send_pass(pass + 1, ABORTED_INPUTS);
        repeat (3) @(negedge clock);
        reset = 1'b1;
        current_pass = -1;
        repeat (2) @(negedge clock);
        reset = 1'b0;
      end
      if (pass == 2) begin
        // cut the next pass short and start it again without a reset
        $display("ifft: pass %0d cut by start after %0d samples", pass + 1, RESTARTED_INPUTS);
        send_pass(pass + 1, RESTARTED_INPUTS);
      end
      $display("ifft: pass %0d done, %0d outputs checked, %0d errors", pass, checked, errors);
    end

    // nothing may leave after the last pass
    repeat (200) @(negedge clock);
    current_pass = -1;
    repeat (100) @(negedge clock);

    $display("ifft: %0d passes complete, %0d outputs checked", completed, checked);
    if (errors == 0 && completed == PASSES) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
