// Canceller rebuild of one peak on one antenna

module guava_canceller_product (
  input  wire        clock,
  input  wire        amplitude_clock,
  input  wire        constant_clock,
  input  wire        peak_valid,
  input  wire [31:0] amplitude,
  input  wire [15:0] cosine,
  input  wire [15:0] sine,
  input  wire [16:0] cosine_sine_sum,
  output wire [31:0] rebuilt
);

  // take the amplitude in the start cycle
  reg signed [15:0] amplitude_real;
  reg signed [15:0] amplitude_imag;
  reg        [1:0]  valid_copy;

  always @(posedge amplitude_clock) begin
    amplitude_real <= amplitude[15:0];
    amplitude_imag <= amplitude[31:16];
    valid_copy <= {2{peak_valid}};
  end

  // Form a+b and b-a one cycle later, and copy a so that the adders do not
  // load the multiplier operand.
  reg signed [15:0] constant_real;
  reg signed [16:0] constant_sum;
  reg signed [16:0] constant_difference;

  always @(posedge constant_clock) begin
    constant_real <= amplitude_real;
    constant_sum <= amplitude_real + amplitude_imag;
    constant_difference <= amplitude_imag - amplitude_real;
  end

  // split the constants into a low unsigned and a high signed byte
  wire signed [8:0] real_low = {1'b0, constant_real[7:0]};
  wire signed [7:0] real_high = constant_real[15:8];
  wire signed [8:0] sum_low = {1'b0, constant_sum[7:0]};
  wire signed [8:0] sum_high = constant_sum[16:8];
  wire signed [8:0] difference_low = {1'b0, constant_difference[7:0]};
  wire signed [8:0] difference_high = constant_difference[16:8];

  // copy the rotation once for each partial product
  reg signed [15:0] stage4_cosine_low;
  reg signed [15:0] stage4_cosine_high;
  reg signed [15:0] stage4_sine_low;
  reg signed [15:0] stage4_sine_high;
  reg signed [16:0] stage4_sum_low;
  reg signed [16:0] stage4_sum_high;

  always @(posedge clock) begin
    stage4_cosine_low <= cosine;
    stage4_cosine_high <= cosine;
    stage4_sine_low <= sine;
    stage4_sine_high <= sine;
    stage4_sum_low <= cosine_sine_sum;
    stage4_sum_high <= cosine_sine_sum;
  end

  // form the partial products of a(c+s), s(a+b) and c(b-a)
  reg signed [24:0] stage5_common_low;
  reg signed [23:0] stage5_common_high;
  reg signed [23:0] stage5_real_low;
  reg signed [23:0] stage5_real_high;
  reg signed [23:0] stage5_imag_low;
  reg signed [23:0] stage5_imag_high;

  always @(posedge clock) begin
    stage5_common_low <= stage4_sum_low * real_low;
    stage5_common_high <= stage4_sum_high * real_high;
    stage5_real_low <= stage4_sine_low * sum_low;
    stage5_real_high <= stage4_sine_high * sum_high;
    stage5_imag_low <= stage4_cosine_low * difference_low;
    stage5_imag_high <= stage4_cosine_high * difference_high;
  end

  // add the partial products with half an LSB of the result
  wire [31:0] common_low = {{7{stage5_common_low[24]}}, stage5_common_low};
  wire [31:0] common_high = {stage5_common_high, 8'd0};
  wire [31:0] real_low_term = {{8{stage5_real_low[23]}}, stage5_real_low};
  wire [31:0] real_high_term = {stage5_real_high, 8'd0};
  wire [31:0] imag_low_term = {{8{stage5_imag_low[23]}}, stage5_imag_low};
  wire [31:0] imag_high_term = {stage5_imag_high, 8'd0};
  wire [31:0] half = 32'd16384;

  // The exact sums stay below 2**31 in magnitude, so 32-bit wrap-around
  // arithmetic gives them exactly.
  wire [31:0] real_total = common_high + common_low - real_high_term - real_low_term + half;
  wire [31:0] imag_total = common_high + common_low + imag_high_term + imag_low_term + half;

  // shift by 15 and saturate to 16 bits
  wire [16:0] real_shifted = real_total[31:15];
  wire [16:0] imag_shifted = imag_total[31:15];
  wire        real_overflow = real_shifted[16] ^ real_shifted[15];
  wire        imag_overflow = imag_shifted[16] ^ imag_shifted[15];
  wire [15:0] real_limit = real_shifted[16] ? 16'h8000 : 16'h7fff;
  wire [15:0] imag_limit = imag_shifted[16] ? 16'h8000 : 16'h7fff;

  reg [15:0] stage6_real;
  reg [15:0] stage6_imag;

  always @(posedge clock) begin
    stage6_real <= real_overflow ? real_limit : real_shifted[15:0];
    stage6_imag <= imag_overflow ? imag_limit : imag_shifted[15:0];
  end

  // drop an invalid peak from the sum
  assign rebuilt[15:0] = stage6_real & {16{valid_copy[0]}};
  assign rebuilt[31:16] = stage6_imag & {16{valid_copy[1]}};

endmodule
