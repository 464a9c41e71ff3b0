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

  // Form a+b and b-a one cycle later. Each product is built from pieces of
  // the rotation and nibbles of the constant, and both sides are copied to
  // bound their fanout. Copy n of the rotation meets nibble n of the
  // constant, and copy m of the constant meets piece m of the rotation.
  reg [15:0] constant_real_0;
  reg [15:0] constant_real_1;
  reg [15:0] constant_real_2;
  reg [16:0] constant_sum_0;
  reg [16:0] constant_sum_1;
  reg [16:0] constant_sum_2;
  reg [16:0] constant_difference_0;
  reg [16:0] constant_difference_1;
  reg [16:0] constant_difference_2;

  wire [16:0] amplitude_sum = {amplitude_real[15], amplitude_real} + {amplitude_imag[15], amplitude_imag};
  wire [16:0] amplitude_difference = {amplitude_imag[15], amplitude_imag} - {amplitude_real[15], amplitude_real};

  always @(posedge constant_clock) begin
    constant_real_0 <= amplitude_real;
    constant_real_1 <= amplitude_real;
    constant_real_2 <= amplitude_real;
    constant_sum_0 <= amplitude_sum;
    constant_sum_1 <= amplitude_sum;
    constant_sum_2 <= amplitude_sum;
    constant_difference_0 <= amplitude_difference;
    constant_difference_1 <= amplitude_difference;
    constant_difference_2 <= amplitude_difference;
  end

  // copy the rotation once for each constant nibble
  reg [15:0] stage4_cosine_0;
  reg [15:0] stage4_cosine_1;
  reg [15:0] stage4_cosine_2;
  reg [15:0] stage4_cosine_3;
  reg [15:0] stage4_sine_0;
  reg [15:0] stage4_sine_1;
  reg [15:0] stage4_sine_2;
  reg [15:0] stage4_sine_3;
  reg [16:0] stage4_sum_0;
  reg [16:0] stage4_sum_1;
  reg [16:0] stage4_sum_2;
  reg [16:0] stage4_sum_3;

  always @(posedge clock) begin
    stage4_cosine_0 <= cosine;
    stage4_cosine_1 <= cosine;
    stage4_cosine_2 <= cosine;
    stage4_cosine_3 <= cosine;
    stage4_sine_0 <= sine;
    stage4_sine_1 <= sine;
    stage4_sine_2 <= sine;
    stage4_sine_3 <= sine;
    stage4_sum_0 <= cosine_sine_sum;
    stage4_sum_1 <= cosine_sine_sum;
    stage4_sum_2 <= cosine_sine_sum;
    stage4_sum_3 <= cosine_sine_sum;
  end

  // form the partial products of a(c+s), s(a+b) and c(b-a)
  wire signed [24:0] common_0_0 = $signed({1'b0, stage4_sum_0[5:0]}) * $signed({1'b0, constant_real_0[3:0]});
  wire signed [24:0] common_0_1 = $signed({1'b0, stage4_sum_0[11:6]}) * $signed({1'b0, constant_real_1[3:0]});
  wire signed [24:0] common_0_2 = $signed(stage4_sum_0[16:12]) * $signed({1'b0, constant_real_2[3:0]});
  wire signed [24:0] common_1_0 = $signed({1'b0, stage4_sum_1[5:0]}) * $signed({1'b0, constant_real_0[7:4]});
  wire signed [24:0] common_1_1 = $signed({1'b0, stage4_sum_1[11:6]}) * $signed({1'b0, constant_real_1[7:4]});
  wire signed [24:0] common_1_2 = $signed(stage4_sum_1[16:12]) * $signed({1'b0, constant_real_2[7:4]});
  wire signed [24:0] common_2_0 = $signed({1'b0, stage4_sum_2[5:0]}) * $signed({1'b0, constant_real_0[11:8]});
  wire signed [24:0] common_2_1 = $signed({1'b0, stage4_sum_2[11:6]}) * $signed({1'b0, constant_real_1[11:8]});
  wire signed [24:0] common_2_2 = $signed(stage4_sum_2[16:12]) * $signed({1'b0, constant_real_2[11:8]});
  wire signed [24:0] common_3_0 = $signed({1'b0, stage4_sum_3[5:0]}) * $signed(constant_real_0[15:12]);
  wire signed [24:0] common_3_1 = $signed({1'b0, stage4_sum_3[11:6]}) * $signed(constant_real_1[15:12]);
  wire signed [24:0] common_3_2 = $signed(stage4_sum_3[16:12]) * $signed(constant_real_2[15:12]);
  wire        [24:0] common_low_product = common_0_0 + (common_0_1 <<< 6) + (common_0_2 <<< 12) + (common_1_0 <<< 4) + (common_1_1 <<< 10) + (common_1_2 <<< 16);
  wire        [24:0] common_high_product = common_2_0 + (common_2_1 <<< 6) + (common_2_2 <<< 12) + (common_3_0 <<< 4) + (common_3_1 <<< 10) + (common_3_2 <<< 16);

  wire signed [24:0] real_0_0 = $signed({1'b0, stage4_sine_0[5:0]}) * $signed({1'b0, constant_sum_0[3:0]});
  wire signed [24:0] real_0_1 = $signed({1'b0, stage4_sine_0[11:6]}) * $signed({1'b0, constant_sum_1[3:0]});
  wire signed [24:0] real_0_2 = $signed(stage4_sine_0[15:12]) * $signed({1'b0, constant_sum_2[3:0]});
  wire signed [24:0] real_1_0 = $signed({1'b0, stage4_sine_1[5:0]}) * $signed({1'b0, constant_sum_0[7:4]});
  wire signed [24:0] real_1_1 = $signed({1'b0, stage4_sine_1[11:6]}) * $signed({1'b0, constant_sum_1[7:4]});
  wire signed [24:0] real_1_2 = $signed(stage4_sine_1[15:12]) * $signed({1'b0, constant_sum_2[7:4]});
  wire signed [24:0] real_2_0 = $signed({1'b0, stage4_sine_2[5:0]}) * $signed({1'b0, constant_sum_0[11:8]});
  wire signed [24:0] real_2_1 = $signed({1'b0, stage4_sine_2[11:6]}) * $signed({1'b0, constant_sum_1[11:8]});
  wire signed [24:0] real_2_2 = $signed(stage4_sine_2[15:12]) * $signed({1'b0, constant_sum_2[11:8]});
  wire signed [24:0] real_3_0 = $signed({1'b0, stage4_sine_3[5:0]}) * $signed(constant_sum_0[16:12]);
  wire signed [24:0] real_3_1 = $signed({1'b0, stage4_sine_3[11:6]}) * $signed(constant_sum_1[16:12]);
  wire signed [24:0] real_3_2 = $signed(stage4_sine_3[15:12]) * $signed(constant_sum_2[16:12]);
  wire        [24:0] real_low_product = real_0_0 + (real_0_1 <<< 6) + (real_0_2 <<< 12) + (real_1_0 <<< 4) + (real_1_1 <<< 10) + (real_1_2 <<< 16);
  wire        [24:0] real_high_product = real_2_0 + (real_2_1 <<< 6) + (real_2_2 <<< 12) + (real_3_0 <<< 4) + (real_3_1 <<< 10) + (real_3_2 <<< 16);

  wire signed [24:0] imag_0_0 = $signed({1'b0, stage4_cosine_0[5:0]}) * $signed({1'b0, constant_difference_0[3:0]});
  wire signed [24:0] imag_0_1 = $signed({1'b0, stage4_cosine_0[11:6]}) * $signed({1'b0, constant_difference_1[3:0]});
  wire signed [24:0] imag_0_2 = $signed(stage4_cosine_0[15:12]) * $signed({1'b0, constant_difference_2[3:0]});
  wire signed [24:0] imag_1_0 = $signed({1'b0, stage4_cosine_1[5:0]}) * $signed({1'b0, constant_difference_0[7:4]});
  wire signed [24:0] imag_1_1 = $signed({1'b0, stage4_cosine_1[11:6]}) * $signed({1'b0, constant_difference_1[7:4]});
  wire signed [24:0] imag_1_2 = $signed(stage4_cosine_1[15:12]) * $signed({1'b0, constant_difference_2[7:4]});
  wire signed [24:0] imag_2_0 = $signed({1'b0, stage4_cosine_2[5:0]}) * $signed({1'b0, constant_difference_0[11:8]});
  wire signed [24:0] imag_2_1 = $signed({1'b0, stage4_cosine_2[11:6]}) * $signed({1'b0, constant_difference_1[11:8]});
  wire signed [24:0] imag_2_2 = $signed(stage4_cosine_2[15:12]) * $signed({1'b0, constant_difference_2[11:8]});
  wire signed [24:0] imag_3_0 = $signed({1'b0, stage4_cosine_3[5:0]}) * $signed(constant_difference_0[16:12]);
  wire signed [24:0] imag_3_1 = $signed({1'b0, stage4_cosine_3[11:6]}) * $signed(constant_difference_1[16:12]);
  wire signed [24:0] imag_3_2 = $signed(stage4_cosine_3[15:12]) * $signed(constant_difference_2[16:12]);
  wire        [24:0] imag_low_product = imag_0_0 + (imag_0_1 <<< 6) + (imag_0_2 <<< 12) + (imag_1_0 <<< 4) + (imag_1_1 <<< 10) + (imag_1_2 <<< 16);
  wire        [24:0] imag_high_product = imag_2_0 + (imag_2_1 <<< 6) + (imag_2_2 <<< 12) + (imag_3_0 <<< 4) + (imag_3_1 <<< 10) + (imag_3_2 <<< 16);

  reg signed [24:0] stage5_common_low;
  reg signed [23:0] stage5_common_high;
  reg signed [23:0] stage5_real_low;
  reg signed [23:0] stage5_real_high;
  reg signed [23:0] stage5_imag_low;
  reg signed [23:0] stage5_imag_high;

  always @(posedge clock) begin
    stage5_common_low <= common_low_product;
    stage5_common_high <= common_high_product[23:0];
    stage5_real_low <= real_low_product[23:0];
    stage5_real_high <= real_high_product[23:0];
    stage5_imag_low <= imag_low_product[23:0];
    stage5_imag_high <= imag_high_product[23:0];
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
