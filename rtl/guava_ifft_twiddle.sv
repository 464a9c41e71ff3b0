// IFFT twiddle multiplier

module guava_ifft_twiddle #(
  parameter integer PAIR = 0
) (
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_enable,
  input  wire        restart,
  input  wire        step,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output wire        out_valid,
  output wire [31:0] out_data,
  output wire        active
);

  localparam integer COUNT_BITS = 10 - 2 * PAIR;
  localparam integer COLUMN_BITS = COUNT_BITS - 2;
  localparam [COUNT_BITS-1:0] FIRST_POSITION = 1 << COLUMN_BITS;

  // The angle register runs one sample ahead of the data and is sampled by
  // the table in the cycle of the step that produces that sample, so the
  // table output meets the data two registers after the butterfly output.

  // step bank, clocked with the steps of the butterfly before
  wire step_clock;

  guava_clock_gate u_step_gate (
    .clock       (clock),
    .enable      (step | restart | reset),
    .scan_enable (scan_enable),
    .gated_clock (step_clock)
  );

  reg [COUNT_BITS-1:0]  position;

  // angle of the next position: column times row, scaled to 4096 steps
  wire [COLUMN_BITS-1:0] column = position[COLUMN_BITS-1:0];
  wire                   row_odd = position[COUNT_BITS-1];
  wire                   row_double = position[COLUMN_BITS];
  wire [COLUMN_BITS+1:0] product = ({2'b00, column} & {(COLUMN_BITS + 2){row_odd}}) + ({1'b0, column, 1'b0} & {(COLUMN_BITS + 2){row_double}});

  always @(posedge step_clock) begin
    if (reset | restart) begin
      position <= FIRST_POSITION + 1'b1;
    end else begin
      position <= position + 1'b1;
    end
  end

  // Keep eight copies of the angle, since its low bits reach the table
  // columns through plain wires.
  localparam integer ANGLE_COPIES = 8;
  wire [12*ANGLE_COPIES-1:0] angle;

  genvar copy;
  generate
    for (copy = 0; copy < ANGLE_COPIES; copy = copy + 1) begin : g_angle
      reg [COLUMN_BITS+1:0] angle_steps;

      always @(posedge step_clock) begin
        if (reset | restart) begin
          angle_steps <= 0;
        end else begin
          angle_steps <= product;
        end
      end

      // angle in steps of 2 pi / 4096
      assign angle[12*copy +: 12] = {angle_steps, {(2 + 2 * PAIR){1'b0}}};
    end
  endgenerate

  wire [15:0] cosine;
  wire [15:0] sine;

  // The table of pair 0 (256 angles) fills a cycle together with the fold,
  // and the table of pair 1 (64 angles) only together with the fold and the
  // select, so their ranks move behind the result (stage-slack report of
  // R35). The tables of pairs 2 and 3 decode at most four angle bits.
  localparam integer LATE_RANKS = (PAIR == 0) ? 1 : (PAIR == 1) ? 2 : 0;

  guava_sincos #(
    .ZERO_BITS    (2 + 2 * PAIR),
    .ANGLE_COPIES (ANGLE_COPIES),
    .LATE_RANKS   (LATE_RANKS)
  ) u_sincos (
    .clock  (clock),
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  // align the data with the table
  reg        stage1_valid;
  reg [31:0] stage1_data;

  always @(posedge clock) begin
    stage1_data <= in_data;
  end

  // three products: (a + b)c, a(s - c) and b(c + s), with the sums formed here
  wire [16:0] data_real_wide = {stage1_data[15], stage1_data[15:0]};
  wire [16:0] data_imag_wide = {stage1_data[31], stage1_data[31:16]};
  wire [16:0] data_sum = data_real_wide + data_imag_wide;
  wire [16:0] cosine_wide = {cosine[15], cosine};
  wire [16:0] sine_wide = {sine[15], sine};
  wire [16:0] sine_less_cosine = sine_wide - cosine_wide;
  wire [16:0] cosine_plus_sine = cosine_wide + sine_wide;

  // copy the data twice and the twiddle side three times for each partial product
  reg        stage2_valid;
  reg [16:0] stage2_common_low_data_0;
  reg [16:0] stage2_common_low_data_1;
  reg [16:0] stage2_common_high_data_0;
  reg [16:0] stage2_common_high_data_1;
  reg [15:0] stage2_real_low_data_0;
  reg [15:0] stage2_real_low_data_1;
  reg [15:0] stage2_real_high_data_0;
  reg [15:0] stage2_real_high_data_1;
  reg [15:0] stage2_imag_low_data_0;
  reg [15:0] stage2_imag_low_data_1;
  reg [15:0] stage2_imag_high_data_0;
  reg [15:0] stage2_imag_high_data_1;
  reg [7:0] stage2_common_low_factor_0;
  reg [7:0] stage2_common_low_factor_1;
  reg [7:0] stage2_common_low_factor_2;
  reg [7:0] stage2_common_high_factor_0;
  reg [7:0] stage2_common_high_factor_1;
  reg [7:0] stage2_common_high_factor_2;
  reg [7:0] stage2_real_low_factor_0;
  reg [7:0] stage2_real_low_factor_1;
  reg [7:0] stage2_real_low_factor_2;
  reg [8:0] stage2_real_high_factor_0;
  reg [8:0] stage2_real_high_factor_1;
  reg [8:0] stage2_real_high_factor_2;
  reg [7:0] stage2_imag_low_factor_0;
  reg [7:0] stage2_imag_low_factor_1;
  reg [7:0] stage2_imag_low_factor_2;
  reg [8:0] stage2_imag_high_factor_0;
  reg [8:0] stage2_imag_high_factor_1;
  reg [8:0] stage2_imag_high_factor_2;

  always @(posedge clock) begin
    stage2_common_low_data_0 <= data_sum;
    stage2_common_low_data_1 <= data_sum;
    stage2_common_high_data_0 <= data_sum;
    stage2_common_high_data_1 <= data_sum;
    stage2_real_low_data_0 <= stage1_data[15:0];
    stage2_real_low_data_1 <= stage1_data[15:0];
    stage2_real_high_data_0 <= stage1_data[15:0];
    stage2_real_high_data_1 <= stage1_data[15:0];
    stage2_imag_low_data_0 <= stage1_data[31:16];
    stage2_imag_low_data_1 <= stage1_data[31:16];
    stage2_imag_high_data_0 <= stage1_data[31:16];
    stage2_imag_high_data_1 <= stage1_data[31:16];
    stage2_common_low_factor_0 <= cosine[7:0];
    stage2_common_low_factor_1 <= cosine[7:0];
    stage2_common_low_factor_2 <= cosine[7:0];
    stage2_common_high_factor_0 <= cosine[15:8];
    stage2_common_high_factor_1 <= cosine[15:8];
    stage2_common_high_factor_2 <= cosine[15:8];
    stage2_real_low_factor_0 <= sine_less_cosine[7:0];
    stage2_real_low_factor_1 <= sine_less_cosine[7:0];
    stage2_real_low_factor_2 <= sine_less_cosine[7:0];
    stage2_real_high_factor_0 <= sine_less_cosine[16:8];
    stage2_real_high_factor_1 <= sine_less_cosine[16:8];
    stage2_real_high_factor_2 <= sine_less_cosine[16:8];
    stage2_imag_low_factor_0 <= cosine_plus_sine[7:0];
    stage2_imag_low_factor_1 <= cosine_plus_sine[7:0];
    stage2_imag_low_factor_2 <= cosine_plus_sine[7:0];
    stage2_imag_high_factor_0 <= cosine_plus_sine[16:8];
    stage2_imag_high_factor_1 <= cosine_plus_sine[16:8];
    stage2_imag_high_factor_2 <= cosine_plus_sine[16:8];
  end

  // partial products against the low byte and the high part of the twiddle side
  wire [25:0] common_low;
  wire [25:0] common_high;
  wire [25:0] real_low;
  wire [25:0] real_high;
  wire [25:0] imag_low;
  wire [25:0] imag_high;

  guava_ifft_partial u_common_low (
    .data_0   (stage2_common_low_data_0),
    .data_1   (stage2_common_low_data_1),
    .factor_0 ({1'b0, stage2_common_low_factor_0}),
    .factor_1 ({1'b0, stage2_common_low_factor_1}),
    .factor_2 ({1'b0, stage2_common_low_factor_2}),
    .product  (common_low)
  );

  guava_ifft_partial u_common_high (
    .data_0   (stage2_common_high_data_0),
    .data_1   (stage2_common_high_data_1),
    .factor_0 ({stage2_common_high_factor_0[7], stage2_common_high_factor_0}),
    .factor_1 ({stage2_common_high_factor_1[7], stage2_common_high_factor_1}),
    .factor_2 ({stage2_common_high_factor_2[7], stage2_common_high_factor_2}),
    .product  (common_high)
  );

  guava_ifft_partial u_real_low (
    .data_0   ({stage2_real_low_data_0[15], stage2_real_low_data_0}),
    .data_1   ({stage2_real_low_data_1[15], stage2_real_low_data_1}),
    .factor_0 ({1'b0, stage2_real_low_factor_0}),
    .factor_1 ({1'b0, stage2_real_low_factor_1}),
    .factor_2 ({1'b0, stage2_real_low_factor_2}),
    .product  (real_low)
  );

  guava_ifft_partial u_real_high (
    .data_0   ({stage2_real_high_data_0[15], stage2_real_high_data_0}),
    .data_1   ({stage2_real_high_data_1[15], stage2_real_high_data_1}),
    .factor_0 (stage2_real_high_factor_0),
    .factor_1 (stage2_real_high_factor_1),
    .factor_2 (stage2_real_high_factor_2),
    .product  (real_high)
  );

  guava_ifft_partial u_imag_low (
    .data_0   ({stage2_imag_low_data_0[15], stage2_imag_low_data_0}),
    .data_1   ({stage2_imag_low_data_1[15], stage2_imag_low_data_1}),
    .factor_0 ({1'b0, stage2_imag_low_factor_0}),
    .factor_1 ({1'b0, stage2_imag_low_factor_1}),
    .factor_2 ({1'b0, stage2_imag_low_factor_2}),
    .product  (imag_low)
  );

  guava_ifft_partial u_imag_high (
    .data_0   ({stage2_imag_high_data_0[15], stage2_imag_high_data_0}),
    .data_1   ({stage2_imag_high_data_1[15], stage2_imag_high_data_1}),
    .factor_0 (stage2_imag_high_factor_0),
    .factor_1 (stage2_imag_high_factor_1),
    .factor_2 (stage2_imag_high_factor_2),
    .product  (imag_high)
  );

  reg        stage3_valid;
  reg [24:0] stage3_common_low;
  reg [24:0] stage3_common_high;
  reg [23:0] stage3_real_low;
  reg [24:0] stage3_real_high;
  reg [23:0] stage3_imag_low;
  reg [24:0] stage3_imag_high;

  always @(posedge clock) begin
    stage3_common_low <= common_low[24:0];
    stage3_common_high <= common_high[24:0];
    stage3_real_low <= real_low[23:0];
    stage3_real_high <= real_high[24:0];
    stage3_imag_low <= imag_low[23:0];
    stage3_imag_high <= imag_high[24:0];
  end

  // real = (a + b)c - b(c + s), imag = (a + b)c + a(s - c), with the rounding bit
  reg        stage4_valid;
  reg [17:0] stage4_real;
  reg [17:0] stage4_imag;

  wire [33:0] common = {{1{stage3_common_high[24]}}, stage3_common_high, 8'd0} + {{9{stage3_common_low[24]}}, stage3_common_low};
  wire [33:0] real_sum = common
                       - {{1{stage3_imag_high[24]}}, stage3_imag_high, 8'd0}
                       - {{10{stage3_imag_low[23]}}, stage3_imag_low}
                       + 34'd16384;
  wire [33:0] imag_sum = common
                       + {{1{stage3_real_high[24]}}, stage3_real_high, 8'd0}
                       + {{10{stage3_real_low[23]}}, stage3_real_low}
                       + 34'd16384;

  always @(posedge clock) begin
    stage4_real <= real_sum[32:15];
    stage4_imag <= imag_sum[32:15];
  end

  // saturate to 16 bits
  reg        stage5_valid;
  reg [31:0] stage5_data;
  wire [15:0] saturated_real;
  wire [15:0] saturated_imag;

  guava_ifft_narrow u_saturate_real (
    .value  (stage4_real),
    .shift  (2'b00),
    .result (saturated_real)
  );

  guava_ifft_narrow u_saturate_imag (
    .value  (stage4_imag),
    .shift  (2'b00),
    .result (saturated_imag)
  );

  always @(posedge clock) begin
    stage5_data <= {saturated_imag, saturated_real};
  end

  // valids
  always @(posedge clock) begin
    if (reset | restart) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  assign out_valid = stage5_valid;
  assign out_data = stage5_data;
  assign active = stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid;

endmodule
