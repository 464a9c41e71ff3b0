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

  // hold the shift for the pass, one copy for each decoder and two for the shifter
  wire       settings_clock;
  reg [4:0]  shift_round;
  reg [4:0]  shift_limit;
  reg [4:0]  shift_low_half;
  reg [4:0]  shift_high_half;

  guava_clock_gate u_settings_gate (
    .clock       (clock),
    .enable      (start),
    .scan_enable (scan_enable),
    .gated_clock (settings_clock)
  );

  always @(posedge settings_clock) begin
    shift_round <= shift;
    shift_limit <= shift;
    shift_low_half <= shift;
    shift_high_half <= shift;
  end

  // half an output LSB, and the bits at 16 + shift and above
  wire [31:0] shift_one = 32'd1 << shift_round;
  wire [30:0] round_half = shift_one[31:1];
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

  // register the sample twice to share the multiplier loads
  reg [15:0] stage1_i;
  reg [15:0] stage1_i_copy;
  reg [15:0] stage1_q;
  reg [15:0] stage1_q_copy;

  always @(posedge unit_clock) begin
    stage1_i <= sample_data[15:0];
    stage1_i_copy <= sample_data[15:0];
    stage1_q <= sample_data[31:16];
    stage1_q_copy <= sample_data[31:16];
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
  wire signed [15:0] ii_high = $signed(stage1_i[15:8]) * $signed(stage1_i_copy[15:8]);
  wire signed [15:0] ii_cross = $signed(stage1_i_copy[15:8]) * $signed({1'b0, stage1_i[7:0]});
  wire        [15:0] ii_low = stage1_i[7:0] * stage1_i_copy[7:0];
  wire signed [15:0] qq_high = $signed(stage1_q[15:8]) * $signed(stage1_q_copy[15:8]);
  wire signed [15:0] qq_cross = $signed(stage1_q_copy[15:8]) * $signed({1'b0, stage1_q[7:0]});
  wire        [15:0] qq_low = stage1_q[7:0] * stage1_q_copy[7:0];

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

  // shift right by 16, 8, 4, 2 and 1
  wire [30:0] by_sixteen;
  wire [22:0] by_eight;
  wire [18:0] by_four;
  wire [16:0] by_two;
  wire [15:0] by_one;

  assign by_sixteen[15:0] = shift_low_half[4] ? stage3_power[31:16] : stage3_power[15:0];
  assign by_sixteen[30:16] = shift_high_half[4] ? 15'd0 : stage3_power[30:16];
  assign by_eight[11:0] = shift_low_half[3] ? by_sixteen[19:8] : by_sixteen[11:0];
  assign by_eight[22:12] = shift_high_half[3] ? by_sixteen[30:20] : by_sixteen[22:12];
  assign by_four[9:0] = shift_low_half[2] ? by_eight[13:4] : by_eight[9:0];
  assign by_four[18:10] = shift_high_half[2] ? by_eight[22:14] : by_eight[18:10];
  assign by_two[8:0] = shift_low_half[1] ? by_four[10:2] : by_four[8:0];
  assign by_two[16:9] = shift_high_half[1] ? by_four[18:11] : by_four[16:9];
  assign by_one[7:0] = shift_low_half[0] ? by_two[8:1] : by_two[7:0];
  assign by_one[15:8] = shift_high_half[0] ? by_two[16:9] : by_two[15:8];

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
