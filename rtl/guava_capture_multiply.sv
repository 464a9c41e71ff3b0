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
  reg        [15:0] stage1_a_low;
  reg        [15:0] stage1_a_high;
  reg        [16:0] stage1_b;
  reg               stage2_valid;
  reg        [12:0] stage2_tag;
  reg signed [24:0] stage2_low;
  reg signed [24:0] stage2_high;
  reg               stage3_valid;
  reg        [12:0] stage3_tag;
  reg               stage3_first_low;
  reg               stage3_first_high;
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

  // operands, one copy for each partial product
  wire stage1_clock;

  guava_clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (issue_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  always @(posedge stage1_clock) begin
    stage1_tag <= issue_tag;
    stage1_a_low <= operand_a;
    stage1_a_high <= operand_a;
    stage1_b <= operand_b;
  end

  // form the two partial products
  wire stage2_clock;

  guava_clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage2_clock)
  );

  always @(posedge stage2_clock) begin
    stage2_tag <= stage1_tag;
    stage2_low <= $signed(stage1_a_low) * $signed({1'b0, stage1_b[7:0]});
    stage2_high <= $signed(stage1_a_high) * $signed(stage1_b[16:8]);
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
    stage3_first_low <= stage2_tag[TAG_FIRST];
    stage3_first_high <= stage2_tag[TAG_FIRST];
    stage3_subtract_low <= stage2_tag[TAG_SUBTRACT];
    stage3_subtract_high <= stage2_tag[TAG_SUBTRACT];
    stage3_product <= {stage2_high, 8'd0} + {{8{stage2_low[24]}}, stage2_low};
  end

  // accumulate, starting from the rounding half or the numerator; the first
  // and subtract flags have one copy for each half of the accumulator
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

  wire [35:0] base = {stage3_first_high ? start_value[35:18] : stage4_accumulator[35:18],
                      stage3_first_low ? start_value[17:0] : stage4_accumulator[17:0]};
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
