// Cosine and sine of a 12-bit angle

module guava_sincos #(
  parameter integer ZERO_BITS = 0,
  parameter integer ANGLE_COPIES = 1,
  // Register ranks moved from ahead of the table to behind the output, for
  // callers whose small tables leave most of a cycle unused. The latency
  // stays three cycles. 0: fold, table and select each end on a rank;
  // 1: the fold and the table share the first cycle; 2: the fold, the table
  // and the select share it, and the last two ranks carry the result;
  // 3: no rank, for a caller that carries the angle three cycles itself.
  parameter integer LATE_RANKS = 0,
  // With LATE_RANKS 0 or 1, leave the result open for a caller that registers
  // what it forms from it, in place of the output rank.
  parameter integer OPEN_RESULT = 0
) (
  input  wire                      clock,
  input  wire [12*ANGLE_COPIES-1:0] angle,
  output reg  [15:0] cosine,
  output reg  [15:0] sine
);

  // Fold each copy of the angle onto the first octant. Where the fold of a
  // bit is a plain wire, a caller's angle register would load every column,
  // so callers with registered angles pass several copies.
  wire [1:0] quadrant = angle[11:10];
  wire       octant_odd = angle[9];
  wire [10*ANGLE_COPIES-1:0] folded;

  genvar copy;
  generate
    for (copy = 0; copy < ANGLE_COPIES; copy = copy + 1) begin : g_fold
      wire [9:0] remainder = {1'b0, angle[12*copy +: 9]};
      wire       odd = angle[12*copy + 9];

      assign folded[10*copy +: 10] = odd ? (10'd512 - remainder) : remainder;
    end
  endgenerate

  // Look up each table bit in a column of its own. Callers whose angles are
  // multiples of 2^ZERO_BITS keep only the upper index bits, since synthesis
  // keeps constant registers.
  wire [14:0] stage2_cosine_bits;
  wire [14:0] stage2_sine_bits;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin : g_slice
      guava_sincos_column #(
        .COLUMN    (bit_index),
        .ZERO_BITS (ZERO_BITS),
        .RANKS     ((LATE_RANKS == 3) ? 2 : LATE_RANKS)
      ) u_cosine (
        .clock  (clock),
        .folded (folded[10*((2*bit_index) % ANGLE_COPIES) +: 10]),
        .value  (stage2_cosine_bits[bit_index])
      );

      guava_sincos_column #(
        .COLUMN    (15 + bit_index),
        .ZERO_BITS (ZERO_BITS),
        .RANKS     ((LATE_RANKS == 3) ? 2 : LATE_RANKS)
      ) u_sine (
        .clock  (clock),
        .folded (folded[10*((2*bit_index + 1) % ANGLE_COPIES) +: 10]),
        .value  (stage2_sine_bits[bit_index])
      );
    end
  endgenerate

  // pick each output from the table values or their negatives
  wire [14:0] cosine_bits;
  wire [14:0] sine_bits;

  generate
    if (LATE_RANKS == 1) begin : g_late_value
      // the table values wait a cycle for the select
      reg [14:0] stage2_cosine_value;
      reg [14:0] stage2_sine_value;

      always @(posedge clock) begin
        stage2_cosine_value <= stage2_cosine_bits;
        stage2_sine_value <= stage2_sine_bits;
      end

      assign cosine_bits = stage2_cosine_value;
      assign sine_bits = stage2_sine_value;
    end else begin : g_value
      assign cosine_bits = stage2_cosine_bits;
      assign sine_bits = stage2_sine_bits;
    end
  endgenerate

  // The selects are decoded from the angle in the first cycle, where the
  // caller's angle adder leaves time for them (stage-slack report of R37).
  wire [3:0] quadrant_onehot = 4'b0001 << quadrant;
  wire       swap = octant_odd;
  wire [3:0] cosine_select;
  wire [3:0] sine_select;

  assign cosine_select[0] = (quadrant_onehot[0] & ~swap) | (quadrant_onehot[3] & swap);
  assign cosine_select[1] = (quadrant_onehot[0] & swap) | (quadrant_onehot[3] & ~swap);
  assign cosine_select[2] = (quadrant_onehot[1] & swap) | (quadrant_onehot[2] & ~swap);
  assign cosine_select[3] = (quadrant_onehot[1] & ~swap) | (quadrant_onehot[2] & swap);
  assign sine_select[0] = (quadrant_onehot[0] & swap) | (quadrant_onehot[1] & ~swap);
  assign sine_select[1] = (quadrant_onehot[0] & ~swap) | (quadrant_onehot[1] & swap);
  assign sine_select[2] = (quadrant_onehot[2] & swap) | (quadrant_onehot[3] & ~swap);
  assign sine_select[3] = (quadrant_onehot[2] & ~swap) | (quadrant_onehot[3] & swap);

  reg [3:0] stage1_cosine_select;
  reg [3:0] stage1_sine_select;
  reg [3:0] stage2_cosine_select;
  reg [3:0] stage2_sine_select;

  always @(posedge clock) begin
    stage1_cosine_select <= cosine_select;
    stage1_sine_select <= sine_select;
    stage2_cosine_select <= stage1_cosine_select;
    stage2_sine_select <= stage1_sine_select;
  end

  wire [15:0] positive_cosine = {1'b0, cosine_bits};
  wire [15:0] positive_sine = {1'b0, sine_bits};
  wire [15:0] negative_cosine = -positive_cosine;
  wire [15:0] negative_sine = -positive_sine;
  wire [3:0]  result_cosine_select;
  wire [3:0]  result_sine_select;

  wire [15:0] cosine_result = ({16{result_cosine_select[0]}} & positive_cosine)
                            | ({16{result_cosine_select[1]}} & positive_sine)
                            | ({16{result_cosine_select[2]}} & negative_cosine)
                            | ({16{result_cosine_select[3]}} & negative_sine);
  wire [15:0] sine_result = ({16{result_sine_select[0]}} & positive_cosine)
                          | ({16{result_sine_select[1]}} & positive_sine)
                          | ({16{result_sine_select[2]}} & negative_cosine)
                          | ({16{result_sine_select[3]}} & negative_sine);

  generate
    if (LATE_RANKS == 2) begin : g_late_result
      // select in the first cycle and carry the result on two ranks
      reg [15:0] stage1_cosine;
      reg [15:0] stage1_sine;
      reg [15:0] stage2_cosine;
      reg [15:0] stage2_sine;

      assign result_cosine_select = cosine_select;
      assign result_sine_select = sine_select;

      always @(posedge clock) begin
        stage1_cosine <= cosine_result;
        stage1_sine <= sine_result;
        stage2_cosine <= stage1_cosine;
        stage2_sine <= stage1_sine;
        cosine <= stage2_cosine;
        sine <= stage2_sine;
      end
    end else if (LATE_RANKS == 3) begin : g_open_result
      assign result_cosine_select = cosine_select;
      assign result_sine_select = sine_select;

      always @(*) begin
        cosine = cosine_result;
        sine = sine_result;
      end
    end else if (OPEN_RESULT != 0) begin : g_open_output
      assign result_cosine_select = stage2_cosine_select;
      assign result_sine_select = stage2_sine_select;

      always @(*) begin
        cosine = cosine_result;
        sine = sine_result;
      end
    end else begin : g_result
      assign result_cosine_select = stage2_cosine_select;
      assign result_sine_select = stage2_sine_select;

      always @(posedge clock) begin
        cosine <= cosine_result;
        sine <= sine_result;
      end
    end
  endgenerate

endmodule
