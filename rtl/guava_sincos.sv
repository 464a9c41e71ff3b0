// Cosine and sine of a 12-bit angle

module guava_sincos #(
  parameter integer ZERO_BITS = 0,
  parameter integer ANGLE_COPIES = 1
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

  reg [1:0] stage1_quadrant;
  reg       stage1_swap;

  always @(posedge clock) begin
    stage1_quadrant <= quadrant;
    stage1_swap <= octant_odd;
  end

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
        .ZERO_BITS (ZERO_BITS)
      ) u_cosine (
        .clock  (clock),
        .folded (folded[10*((2*bit_index) % ANGLE_COPIES) +: 10]),
        .value  (stage2_cosine_bits[bit_index])
      );

      guava_sincos_column #(
        .COLUMN    (15 + bit_index),
        .ZERO_BITS (ZERO_BITS)
      ) u_sine (
        .clock  (clock),
        .folded (folded[10*((2*bit_index + 1) % ANGLE_COPIES) +: 10]),
        .value  (stage2_sine_bits[bit_index])
      );
    end
  endgenerate

  // pick each output from the table values or their negatives
  reg [3:0] stage2_cosine_select;
  reg [3:0] stage2_sine_select;

  wire [3:0] quadrant_onehot = 4'b0001 << stage1_quadrant;
  wire       swap = stage1_swap;

  always @(posedge clock) begin
    stage2_cosine_select[0] <= (quadrant_onehot[0] & ~swap) | (quadrant_onehot[3] & swap);
    stage2_cosine_select[1] <= (quadrant_onehot[0] & swap) | (quadrant_onehot[3] & ~swap);
    stage2_cosine_select[2] <= (quadrant_onehot[1] & swap) | (quadrant_onehot[2] & ~swap);
    stage2_cosine_select[3] <= (quadrant_onehot[1] & ~swap) | (quadrant_onehot[2] & swap);
    stage2_sine_select[0] <= (quadrant_onehot[0] & swap) | (quadrant_onehot[1] & ~swap);
    stage2_sine_select[1] <= (quadrant_onehot[0] & ~swap) | (quadrant_onehot[1] & swap);
    stage2_sine_select[2] <= (quadrant_onehot[2] & swap) | (quadrant_onehot[3] & ~swap);
    stage2_sine_select[3] <= (quadrant_onehot[2] & ~swap) | (quadrant_onehot[3] & swap);
  end

  wire [15:0] positive_cosine = {1'b0, stage2_cosine_bits};
  wire [15:0] positive_sine = {1'b0, stage2_sine_bits};
  wire [15:0] negative_cosine = -positive_cosine;
  wire [15:0] negative_sine = -positive_sine;

  always @(posedge clock) begin
    cosine <= ({16{stage2_cosine_select[0]}} & positive_cosine)
            | ({16{stage2_cosine_select[1]}} & positive_sine)
            | ({16{stage2_cosine_select[2]}} & negative_cosine)
            | ({16{stage2_cosine_select[3]}} & negative_sine);
    sine <= ({16{stage2_sine_select[0]}} & positive_cosine)
          | ({16{stage2_sine_select[1]}} & positive_sine)
          | ({16{stage2_sine_select[2]}} & negative_cosine)
          | ({16{stage2_sine_select[3]}} & negative_sine);
  end

endmodule
