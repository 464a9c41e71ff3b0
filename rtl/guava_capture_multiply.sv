// Capture multiplier and accumulator

module guava_capture_multiply (
  input  wire        clock,
  input  wire        control_clock,
  input  wire        reset,
  input  wire        flush,
  input  wire        scan_enable,
  input  wire        issue_valid,
  input  wire [12:0] issue_tag,
  input  wire [15:0] operand_a,
  input  wire [16:0] operand_b,
  input  wire [35:0] numerator,
  output wire        busy,
  output wire        accumulator_valid,
  output wire [12:0] accumulator_tag,
  output wire [35:0] accumulator,
  output wire        result_valid,
  output wire [12:0] result_tag,
  output wire [15:0] result
);

  // tag fields
  localparam integer TAG_FIRST = 0;
  localparam integer TAG_LAST = 1;
  localparam integer TAG_SUBTRACT = 2;
  localparam integer TAG_BASE = 3;
  localparam integer TAG_SHIFT = 5;
  localparam integer TAG_ACTION = 6;

  localparam [1:0] BASE_ZERO = 2'd0;
  localparam [1:0] BASE_HALF_14 = 2'd1;
  localparam [1:0] BASE_HALF_15 = 2'd2;
  localparam [1:0] ACTION_AMPLITUDE = 2'd0;

  reg               stage1_valid;
  reg        [12:0] stage1_tag;
  reg        [15:0] stage1_a_0;
  reg        [15:0] stage1_a_1;
  reg        [15:0] stage1_a_2;
  reg        [15:0] stage1_a_3;
  reg        [16:0] stage1_b_0;
  reg        [16:0] stage1_b_1;
  reg        [16:0] stage1_b_2;
  reg               stage2_valid;
  reg        [12:0] stage2_tag;
  reg signed [24:0] stage2_low;
  reg signed [24:0] stage2_high;
  reg               stage3_valid;
  reg        [12:0] stage3_tag;
  reg               stage3_first_0;
  reg               stage3_first_1;
  reg               stage3_first_2;
  reg               stage3_first_3;
  reg               stage3_subtract_low;
  reg               stage3_subtract_high;
  reg signed [32:0] stage3_product;
  reg               stage4_valid;
  reg        [12:0] stage4_tag;
  reg               stage4_shift_low;
  reg               stage4_shift_high;
  reg signed [35:0] stage4_accumulator;
  reg               stage5_valid;
  reg        [12:0] stage5_tag;
  reg        [15:0] stage5_result;

  // stage valids
  wire stage4_write = stage4_valid & stage4_tag[TAG_LAST] & (stage4_tag[TAG_ACTION +: 2] == ACTION_AMPLITUDE);

  always @(posedge control_clock) begin
    if (reset | flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_write;
    end
  end

  assign busy = stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid;

  // Register the operands in copies to bound their fanout. The products are
  // built from pieces of A and nibbles of B. Copy n of A meets nibble n of B,
  // and copy m of B meets piece m of A.
  wire stage1_clock;

  guava_clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (issue_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  always @(posedge stage1_clock) begin
    stage1_tag <= issue_tag;
    stage1_a_0 <= operand_a;
    stage1_a_1 <= operand_a;
    stage1_a_2 <= operand_a;
    stage1_a_3 <= operand_a;
    stage1_b_0 <= operand_b;
    stage1_b_1 <= operand_b;
    stage1_b_2 <= operand_b;
  end

  // form the partial products of the low and high parts of B
  wire signed [24:0] partial_0_0 = $signed({1'b0, stage1_a_0[5:0]}) * $signed({1'b0, stage1_b_0[3:0]});
  wire signed [24:0] partial_0_1 = $signed({1'b0, stage1_a_0[11:6]}) * $signed({1'b0, stage1_b_1[3:0]});
  wire signed [24:0] partial_0_2 = $signed(stage1_a_0[15:12]) * $signed({1'b0, stage1_b_2[3:0]});
  wire signed [24:0] partial_1_0 = $signed({1'b0, stage1_a_1[5:0]}) * $signed({1'b0, stage1_b_0[7:4]});
  wire signed [24:0] partial_1_1 = $signed({1'b0, stage1_a_1[11:6]}) * $signed({1'b0, stage1_b_1[7:4]});
  wire signed [24:0] partial_1_2 = $signed(stage1_a_1[15:12]) * $signed({1'b0, stage1_b_2[7:4]});
  wire signed [24:0] partial_2_0 = $signed({1'b0, stage1_a_2[5:0]}) * $signed({1'b0, stage1_b_0[11:8]});
  wire signed [24:0] partial_2_1 = $signed({1'b0, stage1_a_2[11:6]}) * $signed({1'b0, stage1_b_1[11:8]});
  wire signed [24:0] partial_2_2 = $signed(stage1_a_2[15:12]) * $signed({1'b0, stage1_b_2[11:8]});
  wire signed [24:0] partial_3_0 = $signed({1'b0, stage1_a_3[5:0]}) * $signed(stage1_b_0[16:12]);
  wire signed [24:0] partial_3_1 = $signed({1'b0, stage1_a_3[11:6]}) * $signed(stage1_b_1[16:12]);
  wire signed [24:0] partial_3_2 = $signed(stage1_a_3[15:12]) * $signed(stage1_b_2[16:12]);
  wire        [24:0] product_low = partial_0_0 + (partial_0_1 <<< 6) + (partial_0_2 <<< 12) + (partial_1_0 <<< 4) + (partial_1_1 <<< 10) + (partial_1_2 <<< 16);
  wire        [24:0] product_high = partial_2_0 + (partial_2_1 <<< 6) + (partial_2_2 <<< 12) + (partial_3_0 <<< 4) + (partial_3_1 <<< 10) + (partial_3_2 <<< 16);

  // register the two products
  wire stage2_clock;

  guava_clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage2_clock)
  );

  always @(posedge stage2_clock) begin
    stage2_tag <= stage1_tag;
    stage2_low <= product_low;
    stage2_high <= product_high;
  end

  // add the partial products
  wire stage3_clock;

  guava_clock_gate u_stage3_gate (
    .clock       (clock),
    .enable      (stage2_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage3_clock)
  );

  always @(posedge stage3_clock) begin
    stage3_tag <= stage2_tag;
    stage3_first_0 <= stage2_tag[TAG_FIRST];
    stage3_first_1 <= stage2_tag[TAG_FIRST];
    stage3_first_2 <= stage2_tag[TAG_FIRST];
    stage3_first_3 <= stage2_tag[TAG_FIRST];
    stage3_subtract_low <= stage2_tag[TAG_SUBTRACT];
    stage3_subtract_high <= stage2_tag[TAG_SUBTRACT];
    stage3_product <= {stage2_high, 8'd0} + {{8{stage2_low[24]}}, stage2_low};
  end

  // Accumulate, starting from the rounding half or the numerator. The first
  // flag has one copy for each quarter of the accumulator and the subtract
  // flag one for each half.
  wire stage4_clock;

  guava_clock_gate u_stage4_gate (
    .clock       (clock),
    .enable      (stage3_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage4_clock)
  );

  reg [35:0] start_value;

  always @(*) begin
    case (stage3_tag[TAG_BASE +: 2])
      BASE_ZERO: start_value = 36'd0;
      BASE_HALF_14: start_value = 36'd8192;
      BASE_HALF_15: start_value = 36'd16384;
      default: start_value = numerator;
    endcase
  end

  wire [35:0] base = {stage3_first_3 ? start_value[35:27] : stage4_accumulator[35:27],
                      stage3_first_2 ? start_value[26:18] : stage4_accumulator[26:18],
                      stage3_first_1 ? start_value[17:9] : stage4_accumulator[17:9],
                      stage3_first_0 ? start_value[8:0] : stage4_accumulator[8:0]};
  wire [35:0] addend = {{3{stage3_product[32]}}, stage3_product};
  wire [35:0] addend_signed = addend ^ {{18{stage3_subtract_high}}, {18{stage3_subtract_low}}};

  always @(posedge stage4_clock) begin
    stage4_tag <= stage3_tag;
    stage4_shift_low <= stage3_tag[TAG_SHIFT];
    stage4_shift_high <= stage3_tag[TAG_SHIFT];
    stage4_accumulator <= base + addend_signed + {35'd0, stage3_subtract_low};
  end

  assign accumulator_valid = stage4_valid;
  assign accumulator_tag = stage4_tag;
  assign accumulator = stage4_accumulator;

  // drop the fraction and saturate to 16 bits
  wire stage5_clock;

  guava_clock_gate u_stage5_gate (
    .clock       (clock),
    .enable      (stage4_write),
    .scan_enable (scan_enable),
    .gated_clock (stage5_clock)
  );

  wire [21:0] shifted_15 = {stage4_accumulator[35], stage4_accumulator[35:15]};
  wire [21:0] shifted_14 = stage4_accumulator[35:14];
  wire [21:0] shifted = {stage4_shift_high ? shifted_15[21:8] : shifted_14[21:8],
                         stage4_shift_low ? shifted_15[7:0] : shifted_14[7:0]};
  wire positive_overflow = ~shifted[21] & (shifted[20:15] != 6'd0);
  wire negative_overflow = shifted[21] & (shifted[20:15] != 6'h3f);

  always @(posedge stage5_clock) begin
    stage5_tag <= stage4_tag;
    if (positive_overflow) begin
      stage5_result <= 16'h7fff;
    end else if (negative_overflow) begin
      stage5_result <= 16'h8000;
    end else begin
      stage5_result <= shifted[15:0];
    end
  end

  assign result_valid = stage5_valid;
  assign result_tag = stage5_tag;
  assign result = stage5_result;

endmodule
