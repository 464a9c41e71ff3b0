// IFFT delay feedback butterfly

module guava_ifft_butterfly #(
  parameter integer DELAY_BITS = 1,
  parameter integer SECOND = 0,
  parameter integer STORAGE = 0
) (
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_enable,
  input  wire        restart,
  input  wire        shift,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output wire        out_valid,
  output wire [31:0] out_data,
  output wire        active,
  output wire        write_enable,
  output wire [7:0]  write_address,
  output wire [63:0] write_data,
  output wire        read_enable,
  output wire [7:0]  read_address,
  input  wire [63:0] read_data
);

  localparam integer DELAY = 1 << DELAY_BITS;
  localparam integer COUNT_BITS = DELAY_BITS + 1 + SECOND;
  localparam integer INITIAL_COUNT = (SECOND != 0) ? (2 * DELAY) : 0;
  localparam [COUNT_BITS-1:0] INITIAL_POSITION = INITIAL_COUNT[COUNT_BITS-1:0];

  // step bank, clocked once for each input sample
  wire step_clock;

  guava_clock_gate u_step_gate (
    .clock       (clock),
    .enable      (in_valid | restart | reset),
    .scan_enable (scan_enable),
    .gated_clock (step_clock)
  );

  // count positions within the block
  reg  [COUNT_BITS-1:0] position;
  wire [COUNT_BITS-1:0] position_next = (reset | restart) ? INITIAL_POSITION : position + 1'b1;
  wire                  butterfly_next = position_next[DELAY_BITS];

  always @(posedge step_clock) begin
    position <= position_next;
  end

  // decode the next position, one register for each half of a field
  reg [1:0] sum_gate_real;
  reg [1:0] sum_gate_imag;
  reg [1:0] difference_gate_real;
  reg [1:0] difference_gate_imag;
  reg       shift_enable;

  always @(posedge step_clock) begin
    sum_gate_real <= {2{butterfly_next}};
    sum_gate_imag <= {2{butterfly_next}};
    difference_gate_real <= {2{butterfly_next}};
    difference_gate_imag <= {2{butterfly_next}};
    shift_enable <= butterfly_next & shift;
  end

  wire [1:0] swap_real;
  wire [1:0] swap_imag;
  wire [2:0] sum_negate_real;
  wire [2:0] difference_negate_real;
  wire [2:0] difference_negate_imag;

  generate
    if (SECOND != 0) begin : g_rotate
      // the odd half of the block is rotated by +j, which swaps I and Q
      wire rotate_next = position_next[DELAY_BITS] & position_next[DELAY_BITS+1];

      reg [1:0] swap_real_copy;
      reg [1:0] swap_imag_copy;
      reg [2:0] sum_negate_real_copy;
      reg [2:0] difference_negate_real_copy;
      reg [2:0] difference_negate_imag_copy;

      always @(posedge step_clock) begin
        swap_real_copy <= {2{rotate_next}};
        swap_imag_copy <= {2{rotate_next}};
        sum_negate_real_copy <= {3{rotate_next}};
        difference_negate_real_copy <= {3{butterfly_next & ~rotate_next}};
        difference_negate_imag_copy <= {3{butterfly_next}};
      end

      assign swap_real = swap_real_copy;
      assign swap_imag = swap_imag_copy;
      assign sum_negate_real = sum_negate_real_copy;
      assign difference_negate_real = difference_negate_real_copy;
      assign difference_negate_imag = difference_negate_imag_copy;
    end else begin : g_plain
      reg [2:0] difference_negate_real_copy;
      reg [2:0] difference_negate_imag_copy;

      always @(posedge step_clock) begin
        difference_negate_real_copy <= {3{butterfly_next}};
        difference_negate_imag_copy <= {3{butterfly_next}};
      end

      assign swap_real = 2'b00;
      assign swap_imag = 2'b00;
      assign sum_negate_real = 3'b000;
      assign difference_negate_real = difference_negate_real_copy;
      assign difference_negate_imag = difference_negate_imag_copy;
    end
  endgenerate

  // select the operands
  wire [31:0] head;
  wire [17:0] head_real = {{2{head[15]}}, head[15:0]};
  wire [17:0] head_imag = {{2{head[31]}}, head[31:16]};

  wire [15:0] operand_real;
  wire [15:0] operand_imag;

  assign operand_real[7:0] = swap_real[0] ? in_data[23:16] : in_data[7:0];
  assign operand_real[15:8] = swap_real[1] ? in_data[31:24] : in_data[15:8];
  assign operand_imag[7:0] = swap_imag[0] ? in_data[7:0] : in_data[23:16];
  assign operand_imag[15:8] = swap_imag[1] ? in_data[15:8] : in_data[31:24];

  wire [17:0] operand_real_wide = {{2{operand_real[15]}}, operand_real};
  wire [17:0] operand_imag_wide = {{2{operand_imag[15]}}, operand_imag};

  // add and subtract
  wire [17:0] sum_gate_real_mask = {{9{sum_gate_real[1]}}, {9{sum_gate_real[0]}}};
  wire [17:0] sum_gate_imag_mask = {{9{sum_gate_imag[1]}}, {9{sum_gate_imag[0]}}};
  wire [17:0] difference_gate_real_mask = {{9{difference_gate_real[1]}}, {9{difference_gate_real[0]}}};
  wire [17:0] difference_gate_imag_mask = {{9{difference_gate_imag[1]}}, {9{difference_gate_imag[0]}}};
  wire [17:0] sum_negate_real_mask = {{6{sum_negate_real[2]}}, {6{sum_negate_real[1]}}, {6{sum_negate_real[0]}}};
  wire [17:0] difference_negate_real_mask = {{6{difference_negate_real[2]}}, {6{difference_negate_real[1]}}, {6{difference_negate_real[0]}}};
  wire [17:0] difference_negate_imag_mask = {{6{difference_negate_imag[2]}}, {6{difference_negate_imag[1]}}, {6{difference_negate_imag[0]}}};

  wire [17:0] sum_real_addend = sum_gate_real_mask & (sum_negate_real_mask ^ operand_real_wide);
  wire [17:0] sum_imag_addend = sum_gate_imag_mask & operand_imag_wide;
  wire [17:0] difference_real_base = difference_gate_real_mask & head_real;
  wire [17:0] difference_imag_base = difference_gate_imag_mask & head_imag;
  wire [17:0] difference_real_addend = difference_negate_real_mask ^ operand_real_wide;
  wire [17:0] difference_imag_addend = difference_negate_imag_mask ^ operand_imag_wide;

  wire [17:0] sum_real = head_real + sum_real_addend + {17'b0, sum_negate_real[0]};
  wire [17:0] sum_imag = head_imag + sum_imag_addend;
  wire [17:0] difference_real = difference_real_base + difference_real_addend + {17'b0, difference_negate_real[0]};
  wire [17:0] difference_imag = difference_imag_base + difference_imag_addend + {17'b0, difference_negate_imag[0]};

  reg [17:0] stage1_sum_real;
  reg [17:0] stage1_sum_imag;
  reg [17:0] stage1_difference_real;
  reg [17:0] stage1_difference_imag;
  reg [1:0]  stage1_shift_sum_real;
  reg [1:0]  stage1_shift_sum_imag;
  reg [1:0]  stage1_shift_difference_real;
  reg [1:0]  stage1_shift_difference_imag;

  always @(posedge step_clock) begin
    stage1_sum_real <= sum_real;
    stage1_sum_imag <= sum_imag;
    stage1_difference_real <= difference_real;
    stage1_difference_imag <= difference_imag;
    stage1_shift_sum_real <= {2{shift_enable}};
    stage1_shift_sum_imag <= {2{shift_enable}};
    stage1_shift_difference_real <= {2{shift_enable}};
    stage1_shift_difference_imag <= {2{shift_enable}};
  end

  // round and narrow the sum for the output and the difference for the delay line
  wire [15:0] narrow_sum_real;
  wire [15:0] narrow_sum_imag;
  wire [15:0] narrow_difference_real;
  wire [15:0] narrow_difference_imag;

  guava_ifft_narrow u_narrow_sum_real (
    .value  (stage1_sum_real),
    .shift  (stage1_shift_sum_real),
    .result (narrow_sum_real)
  );

  guava_ifft_narrow u_narrow_sum_imag (
    .value  (stage1_sum_imag),
    .shift  (stage1_shift_sum_imag),
    .result (narrow_sum_imag)
  );

  guava_ifft_narrow u_narrow_difference_real (
    .value  (stage1_difference_real),
    .shift  (stage1_shift_difference_real),
    .result (narrow_difference_real)
  );

  guava_ifft_narrow u_narrow_difference_imag (
    .value  (stage1_difference_imag),
    .shift  (stage1_shift_difference_imag),
    .result (narrow_difference_imag)
  );

  wire [31:0] feedback = {narrow_difference_imag, narrow_difference_real};

  // output register, one cycle after the step
  reg        stage1_valid;
  reg        stage2_valid;
  reg [31:0] stage2_data;

  always @(posedge clock) begin
    if (reset | restart) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clock) begin
    stage2_data <= {narrow_sum_imag, narrow_sum_real};
  end

  assign out_valid = stage2_valid;
  assign out_data = stage2_data;
  assign active = stage1_valid | stage2_valid;

  // delay line, less the step register above
  generate
    if (STORAGE == 0) begin : g_flops
      // Even entries hold the complement. The flops have an inverted output
      // only, so each then drives the next without an inverter.
      reg [31:0] delay_line [0:DELAY-2];
      integer index;

      always @(posedge step_clock) begin
        delay_line[0] <= ~feedback;
        for (index = 1; index < DELAY - 1; index = index + 1) begin
          delay_line[index] <= ~delay_line[index-1];
        end
      end

      assign head = ~delay_line[DELAY-2];
      assign write_enable = 1'b0;
      assign write_address = 8'd0;
      assign write_data = 64'd0;
      assign read_enable = 1'b0;
      assign read_address = 8'd0;
    end else if (STORAGE == 1) begin : g_word_per_sample
      // a sample is written two steps after its sum and read two steps before use
      reg [31:0]           write_sample;
      reg [31:0]           head_sample;
      reg [DELAY_BITS-1:0] write_pointer;
      reg [DELAY_BITS-1:0] read_pointer;

      always @(posedge step_clock) begin
        write_sample <= feedback;
        head_sample <= read_data[31:0];
      end

      always @(posedge step_clock) begin
        if (reset | restart) begin
          write_pointer <= {DELAY_BITS{1'b1}} - 1'b1;
          read_pointer <= 2;
        end else begin
          write_pointer <= write_pointer + 1'b1;
          read_pointer <= read_pointer + 1'b1;
        end
      end

      assign head = head_sample;
      assign write_enable = in_valid;
      assign write_address[7:DELAY_BITS] = 0;
      assign write_address[DELAY_BITS-1:0] = write_pointer;
      assign write_data = {32'd0, write_sample};
      assign read_enable = in_valid;
      assign read_address[7:DELAY_BITS] = 0;
      assign read_address[DELAY_BITS-1:0] = read_pointer;
    end else begin : g_two_samples_per_word
      // words are written on odd steps and read on even steps, which also
      // suits a single-port macro
      reg       odd_enable;
      reg [1:0] odd_select_real;
      reg [1:0] odd_select_imag;

      always @(posedge step_clock) begin
        odd_enable <= position_next[0];
        odd_select_real <= {2{position_next[0]}};
        odd_select_imag <= {2{position_next[0]}};
      end

      reg [31:0]             write_sample;
      reg [31:0]             write_previous;
      reg [DELAY_BITS-2:0]   write_pointer;
      reg [DELAY_BITS-2:0]   read_pointer;

      always @(posedge step_clock) begin
        write_sample <= feedback;
        write_previous <= write_sample;
      end

      always @(posedge step_clock) begin
        if (reset | restart) begin
          write_pointer <= {(DELAY_BITS - 1){1'b1}};
          read_pointer <= 1;
        end else if (odd_enable) begin
          write_pointer <= write_pointer + 1'b1;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end

      // capture the word on the odd step after its read, before a write
      // to a single-port macro overwrites its read data
      wire head_clock;

      guava_clock_gate u_head_gate (
        .clock       (clock),
        .enable      (in_valid & odd_enable),
        .scan_enable (scan_enable),
        .gated_clock (head_clock)
      );

      reg [63:0] head_word;

      always @(posedge head_clock) begin
        head_word <= read_data;
      end

      assign head[7:0] = odd_select_real[0] ? head_word[39:32] : head_word[7:0];
      assign head[15:8] = odd_select_real[1] ? head_word[47:40] : head_word[15:8];
      assign head[23:16] = odd_select_imag[0] ? head_word[55:48] : head_word[23:16];
      assign head[31:24] = odd_select_imag[1] ? head_word[63:56] : head_word[31:24];
      assign write_enable = in_valid & odd_enable;
      if (DELAY_BITS < 9) begin : g_address_pad
        assign write_address[7:DELAY_BITS-1] = 0;
        assign read_address[7:DELAY_BITS-1] = 0;
      end

      assign write_address[DELAY_BITS-2:0] = write_pointer;
      assign write_data = {write_sample, write_previous};
      assign read_enable = in_valid & ~odd_enable;
      assign read_address[DELAY_BITS-2:0] = read_pointer;
    end
  endgenerate

endmodule
