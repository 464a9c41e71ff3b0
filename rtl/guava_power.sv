// Power combining over antennas

module guava_power
  import guava_pkg::*;
(
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_enable,
  input  wire        start,
  input  wire [4:0]  shift,
  output reg         done,
  input  wire        sample_valid,
  input  wire [31:0] sample_data,
  input  wire [9:0]  sample_bin,
  input  wire [1:0]  sample_antenna,
  input  wire        sample_last,
  output reg         profile_enable,
  output reg         profile_write,
  output reg  [7:0]  profile_address,
  output wire [63:0] profile_write_data,
  input  wire [63:0] profile_read_data,
  output reg  [15:0] noise_mean
);

  // unit clock
  reg  busy;
  wire unit_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (busy | start | done | reset),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // Hold the shift for the pass, in two copies for the rounding decoder, one
  // for the overflow mask and one for each quarter of the shifter.
  wire       settings_clock;
  reg [4:0]  shift_round;
  reg [4:0]  shift_round_copy;
  reg [4:0]  shift_limit;
  reg [4:0]  shift_bottom;
  reg [4:0]  shift_lower;
  reg [4:0]  shift_upper;
  reg [4:0]  shift_top;

  guava_clock_gate u_settings_gate (
    .clock       (clock),
    .enable      (start),
    .scan_enable (scan_enable),
    .gated_clock (settings_clock)
  );

  always @(posedge settings_clock) begin
    shift_round <= shift;
    shift_round_copy <= shift;
    shift_limit <= shift;
    shift_bottom <= shift;
    shift_lower <= shift;
    shift_upper <= shift;
    shift_top <= shift;
  end

  // half an output LSB, and the bits at 16 + shift and above
  wire [31:0] shift_one = 32'd1 << shift_round;
  wire [31:0] shift_one_copy = 32'd1 << shift_round_copy;
  wire [30:0] round_half = {shift_one_copy[31:16], shift_one[15:1]};
  wire [15:0] below_shift = (16'd1 << shift_limit) - 16'd1;
  wire [15:0] overflow_mask = ~below_shift;

  // accept the samples of one pass
  reg  accepting;
  wire accept = accepting & sample_valid;
  wire accept_last = accept & sample_last & (sample_antenna == 2'd3);
  reg  finish;

  always @(posedge unit_clock) begin
    if (reset) begin
      busy <= 1'b0;
      accepting <= 1'b0;
    end else if (start) begin
      assert (!busy) else $error("power combining started while busy");
      busy <= 1'b1;
      accepting <= 1'b1;
    end else begin
      if (accept_last) begin
        accepting <= 1'b0;
      end
      if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // Register the sample in six copies to share the multiplier loads. The
  // byte products are built from nibbles, and each nibble of each copy meets
  // only one nibble of the other operand.
  reg [15:0] stage1_i_0;
  reg [15:0] stage1_i_1;
  reg [15:0] stage1_i_2;
  reg [15:0] stage1_i_3;
  reg [15:0] stage1_i_4;
  reg [15:0] stage1_i_5;
  reg [15:0] stage1_q_0;
  reg [15:0] stage1_q_1;
  reg [15:0] stage1_q_2;
  reg [15:0] stage1_q_3;
  reg [15:0] stage1_q_4;
  reg [15:0] stage1_q_5;

  always @(posedge unit_clock) begin
    stage1_i_0 <= sample_data[15:0];
    stage1_i_1 <= sample_data[15:0];
    stage1_i_2 <= sample_data[15:0];
    stage1_i_3 <= sample_data[15:0];
    stage1_i_4 <= sample_data[15:0];
    stage1_i_5 <= sample_data[15:0];
    stage1_q_0 <= sample_data[31:16];
    stage1_q_1 <= sample_data[31:16];
    stage1_q_2 <= sample_data[31:16];
    stage1_q_3 <= sample_data[31:16];
    stage1_q_4 <= sample_data[31:16];
    stage1_q_5 <= sample_data[31:16];
  end

  reg       valid1;
  reg [9:0] bin1;
  reg       first1;
  reg       final1;
  reg       last1;

  always @(posedge unit_clock) begin
    if (reset) begin
      valid1 <= 1'b0;
      bin1 <= 10'd0;
      first1 <= 1'b0;
      final1 <= 1'b0;
      last1 <= 1'b0;
    end else begin
      valid1 <= accept;
      bin1 <= sample_bin;
      first1 <= sample_antenna == 2'd0;
      final1 <= sample_antenna == 2'd3;
      last1 <= accept_last;
    end
  end

  // square by bytes: (256h + l)^2 = 65536h^2 + 512hl + l^2
  wire signed [15:0] ii_high_0_0 = $signed({1'b0, stage1_i_0[11:8]}) * $signed({1'b0, stage1_i_2[11:8]});
  wire signed [15:0] ii_high_0_1 = $signed({1'b0, stage1_i_1[11:8]}) * $signed(stage1_i_2[15:12]);
  wire signed [15:0] ii_high_1_0 = $signed(stage1_i_0[15:12]) * $signed({1'b0, stage1_i_3[11:8]});
  wire signed [15:0] ii_high_1_1 = $signed(stage1_i_1[15:12]) * $signed(stage1_i_3[15:12]);
  wire        [15:0] ii_high = ii_high_0_0 + (ii_high_0_1 <<< 4) + (ii_high_1_0 <<< 4) + (ii_high_1_1 <<< 8);

  wire signed [15:0] ii_cross_0_0 = $signed({1'b0, stage1_i_4[11:8]}) * $signed({1'b0, stage1_i_0[3:0]});
  wire signed [15:0] ii_cross_0_1 = $signed({1'b0, stage1_i_5[11:8]}) * $signed({1'b0, stage1_i_0[7:4]});
  wire signed [15:0] ii_cross_1_0 = $signed(stage1_i_4[15:12]) * $signed({1'b0, stage1_i_1[3:0]});
  wire signed [15:0] ii_cross_1_1 = $signed(stage1_i_5[15:12]) * $signed({1'b0, stage1_i_1[7:4]});
  wire        [15:0] ii_cross = ii_cross_0_0 + (ii_cross_0_1 <<< 4) + (ii_cross_1_0 <<< 4) + (ii_cross_1_1 <<< 8);

  wire signed [15:0] ii_low_0_0 = $signed({1'b0, stage1_i_2[3:0]}) * $signed({1'b0, stage1_i_4[3:0]});
  wire signed [15:0] ii_low_0_1 = $signed({1'b0, stage1_i_3[3:0]}) * $signed({1'b0, stage1_i_4[7:4]});
  wire signed [15:0] ii_low_1_0 = $signed({1'b0, stage1_i_2[7:4]}) * $signed({1'b0, stage1_i_5[3:0]});
  wire signed [15:0] ii_low_1_1 = $signed({1'b0, stage1_i_3[7:4]}) * $signed({1'b0, stage1_i_5[7:4]});
  wire        [15:0] ii_low = ii_low_0_0 + (ii_low_0_1 <<< 4) + (ii_low_1_0 <<< 4) + (ii_low_1_1 <<< 8);

  wire signed [15:0] qq_high_0_0 = $signed({1'b0, stage1_q_0[11:8]}) * $signed({1'b0, stage1_q_2[11:8]});
  wire signed [15:0] qq_high_0_1 = $signed({1'b0, stage1_q_1[11:8]}) * $signed(stage1_q_2[15:12]);
  wire signed [15:0] qq_high_1_0 = $signed(stage1_q_0[15:12]) * $signed({1'b0, stage1_q_3[11:8]});
  wire signed [15:0] qq_high_1_1 = $signed(stage1_q_1[15:12]) * $signed(stage1_q_3[15:12]);
  wire        [15:0] qq_high = qq_high_0_0 + (qq_high_0_1 <<< 4) + (qq_high_1_0 <<< 4) + (qq_high_1_1 <<< 8);

  wire signed [15:0] qq_cross_0_0 = $signed({1'b0, stage1_q_4[11:8]}) * $signed({1'b0, stage1_q_0[3:0]});
  wire signed [15:0] qq_cross_0_1 = $signed({1'b0, stage1_q_5[11:8]}) * $signed({1'b0, stage1_q_0[7:4]});
  wire signed [15:0] qq_cross_1_0 = $signed(stage1_q_4[15:12]) * $signed({1'b0, stage1_q_1[3:0]});
  wire signed [15:0] qq_cross_1_1 = $signed(stage1_q_5[15:12]) * $signed({1'b0, stage1_q_1[7:4]});
  wire        [15:0] qq_cross = qq_cross_0_0 + (qq_cross_0_1 <<< 4) + (qq_cross_1_0 <<< 4) + (qq_cross_1_1 <<< 8);

  wire signed [15:0] qq_low_0_0 = $signed({1'b0, stage1_q_2[3:0]}) * $signed({1'b0, stage1_q_4[3:0]});
  wire signed [15:0] qq_low_0_1 = $signed({1'b0, stage1_q_3[3:0]}) * $signed({1'b0, stage1_q_4[7:4]});
  wire signed [15:0] qq_low_1_0 = $signed({1'b0, stage1_q_2[7:4]}) * $signed({1'b0, stage1_q_5[3:0]});
  wire signed [15:0] qq_low_1_1 = $signed({1'b0, stage1_q_3[7:4]}) * $signed({1'b0, stage1_q_5[7:4]});
  wire        [15:0] qq_low = qq_low_0_0 + (qq_low_0_1 <<< 4) + (qq_low_1_0 <<< 4) + (qq_low_1_1 <<< 8);

  reg [15:0] stage2_ii_high;
  reg [15:0] stage2_ii_cross;
  reg [15:0] stage2_ii_low;
  reg [15:0] stage2_qq_high;
  reg [15:0] stage2_qq_cross;
  reg [15:0] stage2_qq_low;

  always @(posedge unit_clock) begin
    stage2_ii_high <= ii_high;
    stage2_ii_cross <= ii_cross;
    stage2_ii_low <= ii_low;
    stage2_qq_high <= qq_high;
    stage2_qq_cross <= qq_cross;
    stage2_qq_low <= qq_low;
  end

  reg       valid2;
  reg [9:0] bin2;
  reg       first2;
  reg       final2;
  reg       last2;

  always @(posedge unit_clock) begin
    if (reset) begin
      valid2 <= 1'b0;
      bin2 <= 10'd0;
      first2 <= 1'b0;
      final2 <= 1'b0;
      last2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      bin2 <= bin1;
      first2 <= first1;
      final2 <= final1;
      last2 <= last1;
    end
  end

  // add the squares with half an output LSB; the high squares are never negative
  wire [31:0] power_sum = {stage2_ii_high, 16'd0} + {{7{stage2_ii_cross[15]}}, stage2_ii_cross, 9'd0} + {16'd0, stage2_ii_low}
                        + {stage2_qq_high, 16'd0} + {{7{stage2_qq_cross[15]}}, stage2_qq_cross, 9'd0} + {16'd0, stage2_qq_low}
                        + {1'b0, round_half};

  reg [31:0] stage3_power;

  always @(posedge unit_clock) begin
    stage3_power <= power_sum;
  end

  reg       valid3;
  reg [9:0] bin3;
  reg       first3;
  reg       final3;
  reg       last3;

  always @(posedge unit_clock) begin
    if (reset) begin
      valid3 <= 1'b0;
      bin3 <= 10'd0;
      first3 <= 1'b0;
      final3 <= 1'b0;
      last3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      bin3 <= bin2;
      first3 <= first2;
      final3 <= final2;
      last3 <= last2;
    end
  end

  // shift right by 16, 8, 4, 2 and 1, each quarter of a step on its own shift copy
  wire [30:0] by_sixteen;
  wire [22:0] by_eight;
  wire [18:0] by_four;
  wire [16:0] by_two;
  wire [15:0] by_one;
  wire [30:0] power_high = {15'd0, stage3_power[31:16]};

  assign by_sixteen[7:0] = shift_bottom[4] ? power_high[7:0] : stage3_power[7:0];
  assign by_sixteen[15:8] = shift_lower[4] ? power_high[15:8] : stage3_power[15:8];
  assign by_sixteen[23:16] = shift_upper[4] ? power_high[23:16] : stage3_power[23:16];
  assign by_sixteen[30:24] = shift_top[4] ? power_high[30:24] : stage3_power[30:24];

  assign by_eight[5:0] = shift_bottom[3] ? by_sixteen[13:8] : by_sixteen[5:0];
  assign by_eight[11:6] = shift_lower[3] ? by_sixteen[19:14] : by_sixteen[11:6];
  assign by_eight[17:12] = shift_upper[3] ? by_sixteen[25:20] : by_sixteen[17:12];
  assign by_eight[22:18] = shift_top[3] ? by_sixteen[30:26] : by_sixteen[22:18];

  assign by_four[4:0] = shift_bottom[2] ? by_eight[8:4] : by_eight[4:0];
  assign by_four[9:5] = shift_lower[2] ? by_eight[13:9] : by_eight[9:5];
  assign by_four[14:10] = shift_upper[2] ? by_eight[18:14] : by_eight[14:10];
  assign by_four[18:15] = shift_top[2] ? by_eight[22:19] : by_eight[18:15];

  assign by_two[4:0] = shift_bottom[1] ? by_four[6:2] : by_four[4:0];
  assign by_two[8:5] = shift_lower[1] ? by_four[10:7] : by_four[8:5];
  assign by_two[12:9] = shift_upper[1] ? by_four[14:11] : by_four[12:9];
  assign by_two[16:13] = shift_top[1] ? by_four[18:15] : by_four[16:13];

  assign by_one[3:0] = shift_bottom[0] ? by_two[4:1] : by_two[3:0];
  assign by_one[7:4] = shift_lower[0] ? by_two[8:5] : by_two[7:4];
  assign by_one[11:8] = shift_upper[0] ? by_two[12:9] : by_two[11:8];
  assign by_one[15:12] = shift_top[0] ? by_two[16:13] : by_two[15:12];

  // saturate when a bit at 16 + shift or above is set
  wire        power_overflow = |(stage3_power[31:16] & overflow_mask);
  reg  [15:0] stage4_power;

  always @(posedge unit_clock) begin
    stage4_power <= by_one | {16{power_overflow}};
  end

  reg       valid4;
  reg [9:0] bin4;
  reg       accumulate4_lane0;
  reg       accumulate4_lane1;
  reg       accumulate4_lane2;
  reg       accumulate4_lane3;
  reg       final4;
  reg       last4;

  always @(posedge unit_clock) begin
    if (reset) begin
      valid4 <= 1'b0;
      bin4 <= 10'd0;
      accumulate4_lane0 <= 1'b0;
      accumulate4_lane1 <= 1'b0;
      accumulate4_lane2 <= 1'b0;
      accumulate4_lane3 <= 1'b0;
      final4 <= 1'b0;
      last4 <= 1'b0;
    end else begin
      valid4 <= valid3;
      bin4 <= bin3;
      accumulate4_lane0 <= ~first3;
      accumulate4_lane1 <= ~first3;
      accumulate4_lane2 <= ~first3;
      accumulate4_lane3 <= ~first3;
      final4 <= final3;
      last4 <= last3;
    end
  end

  // read on the first sample of a word, write on the last
  wire [1:0] lane = bin4[9:8];
  wire       issue_read = valid4 & (lane == 2'd0) & accumulate4_lane0;
  wire       issue_write = valid4 & (lane == 2'd3);
  reg        read_pending;
  reg        read_capture;
  reg        noise_add;
  reg        noise_last;

  always @(posedge unit_clock) begin
    if (reset) begin
      profile_enable <= 1'b0;
      profile_write <= 1'b0;
      profile_address <= 8'd0;
      read_pending <= 1'b0;
      read_capture <= 1'b0;
      noise_add <= 1'b0;
      noise_last <= 1'b0;
    end else begin
      profile_enable <= issue_read | issue_write;
      profile_write <= issue_write;
      profile_address <= bin4[7:0];
      read_pending <= issue_read;
      read_capture <= read_pending;
      noise_add <= issue_write & final4;
      noise_last <= issue_write & last4;
    end
  end

  // the four outputs of a word must arrive together, lane 3 last
  reg [7:0] group_word;

  always @(posedge unit_clock) begin
    if (valid4 && lane == 2'd0) begin
      group_word <= bin4[7:0];
    end
    if (!reset && issue_write) begin
      assert (group_word == bin4[7:0]) else $error("profile word %0d written without its lane 0", bin4[7:0]);
    end
  end

  // capture the stored word
  wire        stored_clock;
  reg  [63:0] stored_word;

  guava_clock_gate u_stored_gate (
    .clock       (clock),
    .enable      (read_capture),
    .scan_enable (scan_enable),
    .gated_clock (stored_clock)
  );

  always @(posedge stored_clock) begin
    stored_word <= profile_read_data;
  end

  // hold lanes 0, 2 and 1 until lane 3 arrives
  wire [15:0] lane_power [0:3];
  genvar held;

  generate
    for (held = 0; held < 3; held = held + 1) begin : g_held
      wire       held_clock;
      reg [15:0] held_power;

      guava_clock_gate u_held_gate (
        .clock       (clock),
        .enable      (valid4 & (lane == held)),
        .scan_enable (scan_enable),
        .gated_clock (held_clock)
      );

      always @(posedge held_clock) begin
        held_power <= stage4_power;
      end

      assign lane_power[held] = held_power;
    end
  endgenerate

  assign lane_power[3] = stage4_power;

  // add the stored word with saturation, antenna 0 without
  wire [3:0] accumulate4 = {accumulate4_lane3, accumulate4_lane2, accumulate4_lane1, accumulate4_lane0};
  reg [63:0] combined_word;
  reg [16:0] lane_total;
  integer    word_lane;

  always @(*) begin
    for (word_lane = 0; word_lane < 4; word_lane = word_lane + 1) begin
      lane_total = {1'b0, lane_power[word_lane]} + {1'b0, stored_word[16*word_lane +: 16] & {16{accumulate4[word_lane]}}};
      combined_word[16*word_lane +: 16] = lane_total[15:0] | {16{lane_total[16]}};
    end
  end

  wire       write_clock;
  reg [63:0] write_word;

  guava_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (issue_write),
    .scan_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always @(posedge write_clock) begin
    write_word <= combined_word;
  end

  assign profile_write_data = write_word;

  // sum the final profile
  reg  noise_clear_low;
  reg  noise_clear_high;
  wire noise_clock;
  reg  [25:0] noise_sum;
  wire [17:0] word_sum = {2'b00, write_word[15:0]} + {2'b00, write_word[31:16]}
                       + {2'b00, write_word[47:32]} + {2'b00, write_word[63:48]};
  wire [25:0] noise_base = {noise_sum[25:13] & {13{~noise_clear_high}}, noise_sum[12:0] & {13{~noise_clear_low}}};

  always @(posedge unit_clock) begin
    if (reset) begin
      noise_clear_low <= 1'b1;
      noise_clear_high <= 1'b1;
    end else if (start) begin
      noise_clear_low <= 1'b1;
      noise_clear_high <= 1'b1;
    end else if (noise_add) begin
      noise_clear_low <= 1'b0;
      noise_clear_high <= 1'b0;
    end
  end

  guava_clock_gate u_noise_gate (
    .clock       (clock),
    .enable      (noise_add),
    .scan_enable (scan_enable),
    .gated_clock (noise_clock)
  );

  always @(posedge noise_clock) begin
    noise_sum <= noise_base + {8'd0, word_sum};
  end

  // round the mean by 10 bits, which cannot overflow 16 bits
  wire        mean_clock;
  wire [16:0] mean_rounded = noise_sum[25:9] + 17'd1;

  always @(posedge unit_clock) begin
    if (reset) begin
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= noise_last;
      done <= finish;
    end
  end

  guava_clock_gate u_mean_gate (
    .clock       (clock),
    .enable      (finish | reset),
    .scan_enable (scan_enable),
    .gated_clock (mean_clock)
  );

  always @(posedge mean_clock) begin
    if (reset) begin
      noise_mean <= 16'd0;
    end else begin
      noise_mean <= mean_rounded[16:1];
    end
  end

endmodule
