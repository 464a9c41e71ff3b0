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

  // Pairs 1 to 3 count the position of the angle register itself, one behind
  // pair 0, whose angle register loads the product of the position.
  localparam [COUNT_BITS-1:0] START_POSITION = (PAIR == 0) ? FIRST_POSITION + 1'b1 : FIRST_POSITION;

  reg  [COUNT_BITS-1:0] position;
  wire [COUNT_BITS-1:0] position_next = position + 1'b1;

  always @(posedge step_clock) begin
    if (reset | restart) begin
      position <= START_POSITION;
    end else begin
      position <= position_next;
    end
  end

  // Pair 1 forms the angle from the next position, so that the increment
  // and the product fill the angle register's cycle. Pairs 2 and 3 carry the
  // position on three plain ranks and form angle, table and twiddle factors
  // behind them, in the pre-add cycle: their angles have at most six bits,
  // and any rank of their own would hold a few gates only (stage-slack
  // report of E1).
  localparam CARRIED = (PAIR >= 2);
  wire [COUNT_BITS-1:0] angle_position;

  generate
    if (CARRIED) begin : g_carried
      reg [COUNT_BITS-1:0] stage1_position;
      reg [COUNT_BITS-1:0] stage2_position;
      reg [COUNT_BITS-1:0] stage3_position;

      always @(posedge clock) begin
        stage1_position <= position;
        stage2_position <= stage1_position;
        stage3_position <= stage2_position;
      end

      assign angle_position = stage3_position;
    end else if (PAIR == 1) begin : g_next
      assign angle_position = position_next;
    end else begin : g_current
      assign angle_position = position;
    end
  endgenerate

  // angle: column times row, scaled to 4096 steps
  wire [COLUMN_BITS-1:0] column = angle_position[COLUMN_BITS-1:0];
  wire                   row_odd = angle_position[COUNT_BITS-1];
  wire                   row_double = angle_position[COLUMN_BITS];
  wire [COLUMN_BITS+1:0] product = ({2'b00, column} & {(COLUMN_BITS + 2){row_odd}}) + ({1'b0, column, 1'b0} & {(COLUMN_BITS + 2){row_double}});

  // Keep eight copies of a registered angle, since its low bits reach the
  // table columns through plain wires.
  localparam integer ANGLE_COPIES = CARRIED ? 1 : 8;
  wire [12*ANGLE_COPIES-1:0] angle;

  genvar copy;
  generate
    if (CARRIED) begin : g_angle_open
      assign angle = {product, {(2 + 2 * PAIR){1'b0}}};
    end else begin : g_angle_registers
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
    end
  endgenerate

  wire [15:0] cosine;
  wire [15:0] sine;

  // The table of pair 0 (256 angles) fills a cycle together with the fold,
  // and the table of pair 1 (64 angles) only together with the fold and the
  // select, so their ranks move behind the result (stage-slack report of
  // R35). Pairs 2 and 3 use the table without ranks.
  localparam integer LATE_RANKS = (PAIR == 0) ? 1 : (PAIR == 1) ? 2 : 3;

  guava_sincos #(
    .ZERO_BITS    (2 + 2 * PAIR),
    .ANGLE_COPIES (ANGLE_COPIES),
    .LATE_RANKS   (LATE_RANKS),
    .OPEN_RESULT  ((PAIR == 0) ? 1 : 0)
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
  wire [16:0] table_difference = sine_wide - cosine_wide;
  wire [16:0] table_sum = cosine_wide + sine_wide;

  // Pair 0 registers the twiddle side already summed, in place of the
  // table's output rank, whose select and negation alone left a third of the
  // cycle unused (stage-slack report of R100). The cosine for the common
  // product is formed again from the two sums, (c + s) - (s - c) = 2c, ahead
  // of its copies, because a register of its own would hold the select alone
  // (stage-slack report of R101).
  wire [15:0] factor_cosine;
  wire [16:0] sine_less_cosine;
  wire [16:0] cosine_plus_sine;

  generate
    if (PAIR == 0) begin : g_summed
      reg  [16:0] summed_difference;
      reg  [16:0] summed_sum;
      wire [17:0] cosine_twice = {summed_sum[16], summed_sum} - {summed_difference[16], summed_difference};

      always @(posedge clock) begin
        summed_difference <= table_difference;
        summed_sum <= table_sum;
      end

      assign factor_cosine = cosine_twice[16:1];
      assign sine_less_cosine = summed_difference;
      assign cosine_plus_sine = summed_sum;
    end else begin : g_table
      assign factor_cosine = cosine;
      assign sine_less_cosine = table_difference;
      assign cosine_plus_sine = table_sum;
    end
  endgenerate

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
    stage2_common_low_factor_0 <= factor_cosine[7:0];
    stage2_common_low_factor_1 <= factor_cosine[7:0];
    stage2_common_low_factor_2 <= factor_cosine[7:0];
    stage2_common_high_factor_0 <= factor_cosine[15:8];
    stage2_common_high_factor_1 <= factor_cosine[15:8];
    stage2_common_high_factor_2 <= factor_cosine[15:8];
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
