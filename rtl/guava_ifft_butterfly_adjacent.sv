// IFFT last butterfly on adjacent samples

module guava_ifft_butterfly_adjacent (
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_enable,
  input  wire        restart,
  input  wire        shift,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output wire        out_valid,
  output wire [31:0] out_data,
  output wire        active
);

  // A one-sample feedback loop would not close in one cycle, so the pair is
  // held and both results are formed at once. The difference leaves on the
  // step after the sum, as the delay feedback form gives it.

  // step bank, clocked once for each input sample
  wire step_clock;

  guava_clock_gate u_step_gate (
    .clock       (clock),
    .enable      (in_valid | restart | reset),
    .scan_enable (scan_enable),
    .gated_clock (step_clock)
  );

  // count positions within the block of four
  reg  [1:0] position;
  wire [1:0] position_next = (reset | restart) ? 2'd2 : position + 1'b1;
  wire       butterfly_next = position_next[0];
  wire       rotate_next = position_next[0] & position_next[1];

  reg        butterfly_enable;
  reg [3:0]  swap_real;
  reg [3:0]  swap_imag;
  reg [1:0]  sum_negate_real;
  reg [1:0]  difference_negate_real;
  reg [31:0] previous;

  always @(posedge step_clock) begin
    position <= position_next;
    butterfly_enable <= butterfly_next;
    swap_real <= {4{rotate_next}};
    swap_imag <= {4{rotate_next}};
    sum_negate_real <= {2{rotate_next}};
    difference_negate_real <= {2{~rotate_next}};
    previous <= in_data;
  end

  // select the operands
  wire [17:0] head_real = {{2{previous[15]}}, previous[15:0]};
  wire [17:0] head_imag = {{2{previous[31]}}, previous[31:16]};

  wire [15:0] operand_real;
  wire [15:0] operand_imag;

  // one copy of each swap and select for every four or five bits: with two,
  // the copies drove up to 28 pins in R40
  assign operand_real[3:0] = swap_real[0] ? in_data[19:16] : in_data[3:0];
  assign operand_real[7:4] = swap_real[1] ? in_data[23:20] : in_data[7:4];
  assign operand_real[11:8] = swap_real[2] ? in_data[27:24] : in_data[11:8];
  assign operand_real[15:12] = swap_real[3] ? in_data[31:28] : in_data[15:12];
  assign operand_imag[3:0] = swap_imag[0] ? in_data[3:0] : in_data[19:16];
  assign operand_imag[7:4] = swap_imag[1] ? in_data[7:4] : in_data[23:20];
  assign operand_imag[11:8] = swap_imag[2] ? in_data[11:8] : in_data[27:24];
  assign operand_imag[15:12] = swap_imag[3] ? in_data[15:12] : in_data[31:28];

  wire [17:0] operand_real_wide = {{2{operand_real[15]}}, operand_real};
  wire [17:0] operand_imag_wide = {{2{operand_imag[15]}}, operand_imag};

  // add and subtract
  wire [17:0] sum_negate_real_mask = {{9{sum_negate_real[1]}}, {9{sum_negate_real[0]}}};
  wire [17:0] difference_negate_real_mask = {{9{difference_negate_real[1]}}, {9{difference_negate_real[0]}}};
  wire [17:0] sum_real_addend = sum_negate_real_mask ^ operand_real_wide;
  wire [17:0] difference_real_addend = difference_negate_real_mask ^ operand_real_wide;

  wire [17:0] sum_real = head_real + sum_real_addend + {17'b0, sum_negate_real[0]};
  wire [17:0] sum_imag = head_imag + operand_imag_wide;
  wire [17:0] difference_real = head_real + difference_real_addend + {17'b0, difference_negate_real[0]};
  wire [17:0] difference_imag = head_imag + ~operand_imag_wide + 18'd1;

  // butterfly bank, clocked on the second sample of each pair
  wire pair_clock;

  guava_clock_gate u_pair_gate (
    .clock       (clock),
    .enable      (in_valid & butterfly_enable),
    .scan_enable (scan_enable),
    .gated_clock (pair_clock)
  );

  reg [17:0] stage1_sum_real;
  reg [17:0] stage1_sum_imag;
  reg [17:0] stage1_difference_real;
  reg [17:0] stage1_difference_imag;
  reg [1:0]  stage1_shift_real;
  reg [1:0]  stage1_shift_imag;

  always @(posedge pair_clock) begin
    stage1_sum_real <= sum_real;
    stage1_sum_imag <= sum_imag;
    stage1_difference_real <= difference_real;
    stage1_difference_imag <= difference_imag;
    stage1_shift_real <= {2{shift}};
    stage1_shift_imag <= {2{shift}};
  end

  // give the sum after the second sample and the difference after the next
  reg        stage1_valid;
  reg [3:0]  stage1_select_real;
  reg [3:0]  stage1_select_imag;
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
    stage1_select_real <= {4{~butterfly_enable}};
    stage1_select_imag <= {4{~butterfly_enable}};
  end

  wire [15:0] narrow_real;
  wire [15:0] narrow_imag;

  wire [17:0] selected_real;
  wire [17:0] selected_imag;

  assign selected_real[4:0] = stage1_select_real[0] ? stage1_difference_real[4:0] : stage1_sum_real[4:0];
  assign selected_real[8:5] = stage1_select_real[1] ? stage1_difference_real[8:5] : stage1_sum_real[8:5];
  assign selected_real[13:9] = stage1_select_real[2] ? stage1_difference_real[13:9] : stage1_sum_real[13:9];
  assign selected_real[17:14] = stage1_select_real[3] ? stage1_difference_real[17:14] : stage1_sum_real[17:14];
  assign selected_imag[4:0] = stage1_select_imag[0] ? stage1_difference_imag[4:0] : stage1_sum_imag[4:0];
  assign selected_imag[8:5] = stage1_select_imag[1] ? stage1_difference_imag[8:5] : stage1_sum_imag[8:5];
  assign selected_imag[13:9] = stage1_select_imag[2] ? stage1_difference_imag[13:9] : stage1_sum_imag[13:9];
  assign selected_imag[17:14] = stage1_select_imag[3] ? stage1_difference_imag[17:14] : stage1_sum_imag[17:14];

  guava_ifft_narrow u_narrow_real (
    .value  (selected_real),
    .shift  (stage1_shift_real),
    .result (narrow_real)
  );

  guava_ifft_narrow u_narrow_imag (
    .value  (selected_imag),
    .shift  (stage1_shift_imag),
    .result (narrow_imag)
  );

  always @(posedge clock) begin
    stage2_data <= {narrow_imag, narrow_real};
  end

  assign out_valid = stage2_valid;
  assign out_data = stage2_data;
  assign active = stage1_valid | stage2_valid;

endmodule
