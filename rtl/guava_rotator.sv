// Root rotator

module guava_rotator
  import guava_pkg::*;
(
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_enable,
  input  wire         start,
  input  wire [1:0]   slot,
  input  wire         mirror,
  output reg          done,
  output reg          residual_enable,
  output reg  [1:0]   residual_antenna,
  output reg  [7:0]   residual_address,
  input  wire [127:0] residual_data,
  output reg          roots_enable,
  output reg  [7:0]   roots_address,
  input  wire [127:0] roots_data,
  output reg          sample_valid,
  output wire [31:0]  sample_data,
  output reg          sample_real
);

  localparam [9:0]  LAST_TONE = TONES[9:0] - 10'd1;
  localparam [9:0]  LAST_POINT = POINTS[9:0] - 10'd1;
  localparam [7:0]  SLOT1_BASE = ROOT_SLOT_WORDS[7:0];
  localparam [7:0]  SLOT2_BASE = 2 * ROOT_SLOT_WORDS[7:0];
  localparam [31:0] PRODUCT_HALF = 32'd16384;

  // unit clock
  reg  busy;
  wire unit_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (busy | start | done | reset),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // pass command
  reg [2:0] start_delay;
  reg [1:0] pass_slot;
  reg       pass_mirror;

  always @(posedge unit_clock) begin
    if (reset) begin
      busy <= 1'b0;
      start_delay <= 3'd0;
      pass_slot <= 2'd0;
      pass_mirror <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], start};
      assert (!(start && busy)) else $error("rotator started while busy");
      if (start) begin
        busy <= 1'b1;
        pass_slot <= slot;
        pass_mirror <= mirror;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // count tones for the root reads
  reg       angle_running;
  reg [9:0] angle_tone;
  reg [1:0] angle_antenna;
  reg [9:0] angle_position;
  reg [7:0] roots_next;

  wire [7:0] start_base = (slot == 2'd2) ? SLOT2_BASE : (slot == 2'd1) ? SLOT1_BASE : 8'd0;
  wire [7:0] slot_base = (pass_slot == 2'd2) ? SLOT2_BASE : (pass_slot == 2'd1) ? SLOT1_BASE : 8'd0;
  wire       angle_read = angle_running & angle_position[0] & (angle_tone <= LAST_TONE);
  wire       angle_block_end = angle_tone == LAST_POINT;

  always @(posedge unit_clock) begin
    if (reset) begin
      angle_running <= 1'b0;
      angle_tone <= 10'd0;
      angle_antenna <= 2'd0;
      angle_position <= 10'd1;
      roots_next <= 8'd0;
    end else if (start) begin
      angle_running <= 1'b1;
      angle_tone <= 10'd0;
      angle_antenna <= 2'd0;
      angle_position <= 10'd1;
      roots_next <= start_base;
    end else if (angle_running) begin
      angle_tone <= angle_tone + 10'd1;
      if (angle_block_end) begin
        angle_antenna <= angle_antenna + 2'd1;
        angle_position <= 10'd1;
        roots_next <= slot_base;
        if (angle_antenna == 2'd3) begin
          angle_running <= 1'b0;
        end
      end else begin
        angle_position <= {angle_position[8:0], angle_position[9]};
        if (angle_read) begin
          roots_next <= roots_next + 8'd1;
        end
      end
    end
  end

  // read the root bank
  reg roots_capture;

  always @(posedge unit_clock) begin
    if (reset) begin
      roots_enable <= 1'b0;
      roots_address <= 8'd0;
      roots_capture <= 1'b0;
    end else begin
      roots_enable <= angle_read;
      roots_address <= roots_next;
      roots_capture <= roots_enable;
    end
  end

  // hold the root word for its ten tones
  wire        roots_clock;
  reg [119:0] roots_word;

  guava_clock_gate u_roots_gate (
    .clock       (clock),
    .enable      (roots_capture),
    .scan_enable (scan_enable),
    .gated_clock (roots_clock)
  );

  always @(posedge roots_clock) begin
    roots_word <= roots_data[119:0];
  end

  // count tones for the residual reads, three cycles behind the root reads
  // so that each tone meets the sine and cosine of its angle
  reg       sample_running;
  reg [9:0] sample_tone;
  reg [2:0] sample_block;
  reg [9:0] sample_position;

  wire sample_zero = (sample_tone > LAST_TONE) | sample_block[2];
  wire sample_read = sample_running & (sample_tone[1:0] == 2'd0) & ~sample_zero;
  wire sample_block_end = sample_tone == LAST_POINT;
  wire sample_pass_end = sample_block_end & sample_block[2];

  always @(posedge unit_clock) begin
    if (reset) begin
      sample_running <= 1'b0;
      sample_tone <= 10'd0;
      sample_block <= 3'd0;
      sample_position <= 10'd1;
    end else if (start_delay[2]) begin
      sample_running <= 1'b1;
      sample_tone <= 10'd0;
      sample_block <= 3'd0;
      sample_position <= 10'd1;
    end else if (sample_running) begin
      sample_tone <= sample_tone + 10'd1;
      if (sample_block_end) begin
        sample_block <= sample_block + 3'd1;
        sample_position <= {9'd0, ~sample_block[1] | ~sample_block[0]};
        if (sample_block[2]) begin
          sample_running <= 1'b0;
        end
      end else if (sample_tone == LAST_TONE) begin
        sample_position <= 10'd0;
      end else begin
        sample_position <= {sample_position[8:0], sample_position[9]};
      end
    end
  end

  // select the stored angle of this tone; the zero tones select none and
  // take angle 0, so unwritten root bits cannot reach the products
  reg [11:0] stored_angle;
  integer position;

  always @(*) begin
    stored_angle = 12'd0;
    for (position = 0; position < 10; position = position + 1) begin
      stored_angle = stored_angle | ({12{sample_position[position]}} & roots_word[12*position +: 12]);
    end
  end

  // negate the angle for the mirror root, which conjugates the table output
  wire [11:0] angle = pass_mirror ? (12'd0 - stored_angle) : stored_angle;
  wire [15:0] cosine;
  wire [15:0] sine;

  guava_sincos u_sincos (
    .clock  (unit_clock),
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  // read the residual bank
  reg [1:0] lane4;
  reg       zero4;
  reg       real4;
  reg       last4;
  reg       valid4;

  always @(posedge unit_clock) begin
    if (reset) begin
      residual_enable <= 1'b0;
      residual_antenna <= 2'd0;
      residual_address <= 8'd0;
      lane4 <= 2'd0;
      zero4 <= 1'b0;
      real4 <= 1'b0;
      last4 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      residual_enable <= sample_read;
      residual_antenna <= sample_block[1:0];
      residual_address <= sample_tone[9:2];
      lane4 <= sample_tone[1:0];
      zero4 <= sample_zero;
      real4 <= ~sample_block[2];
      last4 <= sample_running & sample_pass_end;
      valid4 <= sample_running;
    end
  end

  reg       residual_capture;
  reg [1:0] lane5;
  reg       zero5;
  reg       real5;
  reg       last5;
  reg       valid5;

  always @(posedge unit_clock) begin
    if (reset) begin
      residual_capture <= 1'b0;
      lane5 <= 2'd0;
      zero5 <= 1'b0;
      real5 <= 1'b0;
      last5 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      residual_capture <= residual_enable;
      lane5 <= lane4;
      zero5 <= zero4;
      real5 <= real4;
      last5 <= last4;
      valid5 <= valid4;
    end
  end

  // hold the residual word for its four tones
  wire        residual_clock;
  reg [127:0] residual_word;

  guava_clock_gate u_residual_gate (
    .clock       (clock),
    .enable      (residual_capture),
    .scan_enable (scan_enable),
    .gated_clock (residual_clock)
  );

  always @(posedge residual_clock) begin
    residual_word <= residual_data;
  end

  // decode the lane, all zero for the zero tones
  wire [3:0] lane_decoded = zero5 ? 4'd0 : (4'd1 << lane5);
  reg  [3:0] lane_select_real;
  reg  [3:0] lane_select_imag;
  reg        real6;
  reg        last6;
  reg        valid6;

  always @(posedge unit_clock) begin
    if (reset) begin
      lane_select_real <= 4'd0;
      lane_select_imag <= 4'd0;
      real6 <= 1'b0;
      last6 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      lane_select_real <= lane_decoded;
      lane_select_imag <= lane_decoded;
      real6 <= real5;
      last6 <= last5;
      valid6 <= valid5;
    end
  end

  // select the tone
  reg [15:0] tone_real;
  reg [15:0] tone_imag;
  integer lane;

  always @(*) begin
    tone_real = 16'd0;
    tone_imag = 16'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      tone_real = tone_real | ({16{lane_select_real[lane]}} & residual_word[32*lane +: 16]);
      tone_imag = tone_imag | ({16{lane_select_imag[lane]}} & residual_word[32*lane+16 +: 16]);
    end
  end

  // Use three products in place of four. With k1 = c(u + v), k2 = v(d - c)
  // and k3 = u(c + d), uc + vd = k1 + k2 and vc - ud = k1 - k3 exactly.
  wire [16:0] sum_uv = {tone_real[15], tone_real} + {tone_imag[15], tone_imag};
  wire [16:0] difference_dc = {sine[15], sine} - {cosine[15], cosine};
  wire [16:0] sum_cd = {cosine[15], cosine} + {sine[15], sine};

  // Register the operands in copies to bound their fanout. Each multiplier
  // is built from pieces of at most six bits of the 17-bit operand and
  // nibbles of the 16-bit one. Copy n of the 17-bit operand meets nibble n,
  // and copy m of the 16-bit operand meets piece m, so that every register
  // bit drives a single small partial product.
  reg [16:0] stage7_sum_uv_0;
  reg [16:0] stage7_sum_uv_1;
  reg [16:0] stage7_sum_uv_2;
  reg [16:0] stage7_sum_uv_3;
  reg [15:0] stage7_cosine_0;
  reg [15:0] stage7_cosine_1;
  reg [15:0] stage7_cosine_2;
  reg [16:0] stage7_difference_dc_0;
  reg [16:0] stage7_difference_dc_1;
  reg [16:0] stage7_difference_dc_2;
  reg [16:0] stage7_difference_dc_3;
  reg [15:0] stage7_imag_0;
  reg [15:0] stage7_imag_1;
  reg [15:0] stage7_imag_2;
  reg [16:0] stage7_sum_cd_0;
  reg [16:0] stage7_sum_cd_1;
  reg [16:0] stage7_sum_cd_2;
  reg [16:0] stage7_sum_cd_3;
  reg [15:0] stage7_real_0;
  reg [15:0] stage7_real_1;
  reg [15:0] stage7_real_2;

  always @(posedge unit_clock) begin
    stage7_sum_uv_0 <= sum_uv;
    stage7_sum_uv_1 <= sum_uv;
    stage7_sum_uv_2 <= sum_uv;
    stage7_sum_uv_3 <= sum_uv;
    stage7_cosine_0 <= cosine;
    stage7_cosine_1 <= cosine;
    stage7_cosine_2 <= cosine;
    stage7_difference_dc_0 <= difference_dc;
    stage7_difference_dc_1 <= difference_dc;
    stage7_difference_dc_2 <= difference_dc;
    stage7_difference_dc_3 <= difference_dc;
    stage7_imag_0 <= tone_imag;
    stage7_imag_1 <= tone_imag;
    stage7_imag_2 <= tone_imag;
    stage7_sum_cd_0 <= sum_cd;
    stage7_sum_cd_1 <= sum_cd;
    stage7_sum_cd_2 <= sum_cd;
    stage7_sum_cd_3 <= sum_cd;
    stage7_real_0 <= tone_real;
    stage7_real_1 <= tone_real;
    stage7_real_2 <= tone_real;
  end

  reg real7;
  reg last7;
  reg valid7;

  always @(posedge unit_clock) begin
    if (reset) begin
      real7 <= 1'b0;
      last7 <= 1'b0;
      valid7 <= 1'b0;
    end else begin
      real7 <= real6;
      last7 <= last6;
      valid7 <= valid6;
    end
  end

  // multiply by the low and high bytes of the 16-bit operand, piece by piece
  wire signed [24:0] k1_0_0 = $signed({1'b0, stage7_sum_uv_0[5:0]}) * $signed({1'b0, stage7_cosine_0[3:0]});
  wire signed [24:0] k1_0_1 = $signed({1'b0, stage7_sum_uv_0[11:6]}) * $signed({1'b0, stage7_cosine_1[3:0]});
  wire signed [24:0] k1_0_2 = $signed(stage7_sum_uv_0[16:12]) * $signed({1'b0, stage7_cosine_2[3:0]});
  wire signed [24:0] k1_1_0 = $signed({1'b0, stage7_sum_uv_1[5:0]}) * $signed({1'b0, stage7_cosine_0[7:4]});
  wire signed [24:0] k1_1_1 = $signed({1'b0, stage7_sum_uv_1[11:6]}) * $signed({1'b0, stage7_cosine_1[7:4]});
  wire signed [24:0] k1_1_2 = $signed(stage7_sum_uv_1[16:12]) * $signed({1'b0, stage7_cosine_2[7:4]});
  wire signed [24:0] k1_2_0 = $signed({1'b0, stage7_sum_uv_2[5:0]}) * $signed({1'b0, stage7_cosine_0[11:8]});
  wire signed [24:0] k1_2_1 = $signed({1'b0, stage7_sum_uv_2[11:6]}) * $signed({1'b0, stage7_cosine_1[11:8]});
  wire signed [24:0] k1_2_2 = $signed(stage7_sum_uv_2[16:12]) * $signed({1'b0, stage7_cosine_2[11:8]});
  wire signed [24:0] k1_3_0 = $signed({1'b0, stage7_sum_uv_3[5:0]}) * $signed(stage7_cosine_0[15:12]);
  wire signed [24:0] k1_3_1 = $signed({1'b0, stage7_sum_uv_3[11:6]}) * $signed(stage7_cosine_1[15:12]);
  wire signed [24:0] k1_3_2 = $signed(stage7_sum_uv_3[16:12]) * $signed(stage7_cosine_2[15:12]);
  wire        [24:0] k1_low = k1_0_0 + (k1_0_1 <<< 6) + (k1_0_2 <<< 12) + (k1_1_0 <<< 4) + (k1_1_1 <<< 10) + (k1_1_2 <<< 16);
  wire        [24:0] k1_high = k1_2_0 + (k1_2_1 <<< 6) + (k1_2_2 <<< 12) + (k1_3_0 <<< 4) + (k1_3_1 <<< 10) + (k1_3_2 <<< 16);

  wire signed [24:0] k2_0_0 = $signed({1'b0, stage7_difference_dc_0[5:0]}) * $signed({1'b0, stage7_imag_0[3:0]});
  wire signed [24:0] k2_0_1 = $signed({1'b0, stage7_difference_dc_0[11:6]}) * $signed({1'b0, stage7_imag_1[3:0]});
  wire signed [24:0] k2_0_2 = $signed(stage7_difference_dc_0[16:12]) * $signed({1'b0, stage7_imag_2[3:0]});
  wire signed [24:0] k2_1_0 = $signed({1'b0, stage7_difference_dc_1[5:0]}) * $signed({1'b0, stage7_imag_0[7:4]});
  wire signed [24:0] k2_1_1 = $signed({1'b0, stage7_difference_dc_1[11:6]}) * $signed({1'b0, stage7_imag_1[7:4]});
  wire signed [24:0] k2_1_2 = $signed(stage7_difference_dc_1[16:12]) * $signed({1'b0, stage7_imag_2[7:4]});
  wire signed [24:0] k2_2_0 = $signed({1'b0, stage7_difference_dc_2[5:0]}) * $signed({1'b0, stage7_imag_0[11:8]});
  wire signed [24:0] k2_2_1 = $signed({1'b0, stage7_difference_dc_2[11:6]}) * $signed({1'b0, stage7_imag_1[11:8]});
  wire signed [24:0] k2_2_2 = $signed(stage7_difference_dc_2[16:12]) * $signed({1'b0, stage7_imag_2[11:8]});
  wire signed [24:0] k2_3_0 = $signed({1'b0, stage7_difference_dc_3[5:0]}) * $signed(stage7_imag_0[15:12]);
  wire signed [24:0] k2_3_1 = $signed({1'b0, stage7_difference_dc_3[11:6]}) * $signed(stage7_imag_1[15:12]);
  wire signed [24:0] k2_3_2 = $signed(stage7_difference_dc_3[16:12]) * $signed(stage7_imag_2[15:12]);
  wire        [24:0] k2_low = k2_0_0 + (k2_0_1 <<< 6) + (k2_0_2 <<< 12) + (k2_1_0 <<< 4) + (k2_1_1 <<< 10) + (k2_1_2 <<< 16);
  wire        [24:0] k2_high = k2_2_0 + (k2_2_1 <<< 6) + (k2_2_2 <<< 12) + (k2_3_0 <<< 4) + (k2_3_1 <<< 10) + (k2_3_2 <<< 16);

  wire signed [24:0] k3_0_0 = $signed({1'b0, stage7_sum_cd_0[5:0]}) * $signed({1'b0, stage7_real_0[3:0]});
  wire signed [24:0] k3_0_1 = $signed({1'b0, stage7_sum_cd_0[11:6]}) * $signed({1'b0, stage7_real_1[3:0]});
  wire signed [24:0] k3_0_2 = $signed(stage7_sum_cd_0[16:12]) * $signed({1'b0, stage7_real_2[3:0]});
  wire signed [24:0] k3_1_0 = $signed({1'b0, stage7_sum_cd_1[5:0]}) * $signed({1'b0, stage7_real_0[7:4]});
  wire signed [24:0] k3_1_1 = $signed({1'b0, stage7_sum_cd_1[11:6]}) * $signed({1'b0, stage7_real_1[7:4]});
  wire signed [24:0] k3_1_2 = $signed(stage7_sum_cd_1[16:12]) * $signed({1'b0, stage7_real_2[7:4]});
  wire signed [24:0] k3_2_0 = $signed({1'b0, stage7_sum_cd_2[5:0]}) * $signed({1'b0, stage7_real_0[11:8]});
  wire signed [24:0] k3_2_1 = $signed({1'b0, stage7_sum_cd_2[11:6]}) * $signed({1'b0, stage7_real_1[11:8]});
  wire signed [24:0] k3_2_2 = $signed(stage7_sum_cd_2[16:12]) * $signed({1'b0, stage7_real_2[11:8]});
  wire signed [24:0] k3_3_0 = $signed({1'b0, stage7_sum_cd_3[5:0]}) * $signed(stage7_real_0[15:12]);
  wire signed [24:0] k3_3_1 = $signed({1'b0, stage7_sum_cd_3[11:6]}) * $signed(stage7_real_1[15:12]);
  wire signed [24:0] k3_3_2 = $signed(stage7_sum_cd_3[16:12]) * $signed(stage7_real_2[15:12]);
  wire        [24:0] k3_low = k3_0_0 + (k3_0_1 <<< 6) + (k3_0_2 <<< 12) + (k3_1_0 <<< 4) + (k3_1_1 <<< 10) + (k3_1_2 <<< 16);
  wire        [24:0] k3_high = k3_2_0 + (k3_2_1 <<< 6) + (k3_2_2 <<< 12) + (k3_3_0 <<< 4) + (k3_3_1 <<< 10) + (k3_3_2 <<< 16);

  reg [24:0] stage8_k1_low;
  reg [24:0] stage8_k1_high;
  reg [24:0] stage8_k2_low;
  reg [24:0] stage8_k2_high;
  reg [24:0] stage8_k3_low;
  reg [24:0] stage8_k3_high;

  always @(posedge unit_clock) begin
    stage8_k1_low <= k1_low;
    stage8_k1_high <= k1_high;
    stage8_k2_low <= k2_low;
    stage8_k2_high <= k2_high;
    stage8_k3_low <= k3_low;
    stage8_k3_high <= k3_high;
  end

  reg real8;
  reg last8;
  reg valid8;

  always @(posedge unit_clock) begin
    if (reset) begin
      real8 <= 1'b0;
      last8 <= 1'b0;
      valid8 <= 1'b0;
    end else begin
      real8 <= real7;
      last8 <= last7;
      valid8 <= valid7;
    end
  end

  // add the products with half an output LSB
  wire [31:0] k1_wide = {stage8_k1_high[23:0], 8'd0} + {{7{stage8_k1_low[24]}}, stage8_k1_low};
  wire [31:0] k2_wide = {stage8_k2_high[23:0], 8'd0} + {{7{stage8_k2_low[24]}}, stage8_k2_low};
  wire [31:0] k3_wide = {stage8_k3_high[23:0], 8'd0} + {{7{stage8_k3_low[24]}}, stage8_k3_low};
  wire [31:0] real_sum = k1_wide + k2_wide + PRODUCT_HALF;
  wire [31:0] imag_sum = k1_wide - k3_wide + PRODUCT_HALF;

  // drop 15 bits and saturate to 16
  wire        real_overflow = real_sum[31] ^ real_sum[30];
  wire        imag_overflow = imag_sum[31] ^ imag_sum[30];
  wire [15:0] real_limit = real_sum[31] ? 16'h8000 : 16'h7fff;
  wire [15:0] imag_limit = imag_sum[31] ? 16'h8000 : 16'h7fff;

  reg [15:0] stage9_real;
  reg [15:0] stage9_imag;

  always @(posedge unit_clock) begin
    stage9_real <= real_overflow ? real_limit : real_sum[30:15];
    stage9_imag <= imag_overflow ? imag_limit : imag_sum[30:15];
  end

  assign sample_data = {stage9_imag, stage9_real};

  // send the sample, then done after the last one
  reg last9;

  always @(posedge unit_clock) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_real <= 1'b0;
      last9 <= 1'b0;
      done <= 1'b0;
    end else begin
      sample_valid <= valid8;
      sample_real <= real8;
      last9 <= last8;
      done <= last9;
    end
  end

endmodule
