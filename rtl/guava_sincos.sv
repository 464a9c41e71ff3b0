// Cosine and sine of a 12-bit angle

module guava_sincos (
  input  wire        clock,
  input  wire [11:0] angle,
  output reg  [15:0] cosine,
  output reg  [15:0] sine
);

  // fold the angle onto the first octant
  wire [1:0] quadrant = angle[11:10];
  wire       octant_odd = angle[9];
  wire [9:0] remainder = {1'b0, angle[8:0]};
  wire [9:0] folded = octant_odd ? (10'd512 - remainder) : remainder;

  reg [1:0] stage1_quadrant;

  always @(posedge clock) begin
    stage1_quadrant <= quadrant;
  end

  // The table decode loads each index bit with a few hundred gates, so every
  // table bit gets its own copy of the index, and every output bit its own
  // copy of the swap flag.
  wire [14:0] stage2_cosine_bits;
  wire [14:0] stage2_sine_bits;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin : g_slice
      reg  [9:0]  stage1_cosine_index;
      reg  [9:0]  stage1_sine_index;
      reg         stage1_cosine_swap;
      reg         stage1_sine_swap;
      wire [14:0] cosine_table_cosine;
      wire [14:0] cosine_table_sine;
      wire [14:0] sine_table_cosine;
      wire [14:0] sine_table_sine;
      reg         stage2_cosine;
      reg         stage2_sine;

      always @(posedge clock) begin
        stage1_cosine_index <= folded;
        stage1_sine_index <= folded;
        stage1_cosine_swap <= octant_odd;
        stage1_sine_swap <= octant_odd;
      end

      guava_sincos_table u_cosine_table (
        .index  (stage1_cosine_index),
        .cosine (cosine_table_cosine),
        .sine   (cosine_table_sine)
      );

      guava_sincos_table u_sine_table (
        .index  (stage1_sine_index),
        .cosine (sine_table_cosine),
        .sine   (sine_table_sine)
      );

      // take each table bit from its own copy
      wire cosine_bit = cosine_table_cosine[bit_index];
      wire sine_bit = sine_table_sine[bit_index];

      always @(posedge clock) begin
        stage2_cosine <= stage1_cosine_swap ? sine_bit : cosine_bit;
        stage2_sine <= stage1_sine_swap ? cosine_bit : sine_bit;
      end

      assign stage2_cosine_bits[bit_index] = stage2_cosine;
      assign stage2_sine_bits[bit_index] = stage2_sine;
    end
  endgenerate

  reg [1:0] stage2_quadrant_cosine;
  reg [1:0] stage2_quadrant_sine;

  always @(posedge clock) begin
    stage2_quadrant_cosine <= stage1_quadrant;
    stage2_quadrant_sine <= stage1_quadrant;
  end

  // rotate by the quadrant
  wire signed [15:0] positive_cosine = {1'b0, stage2_cosine_bits};
  wire signed [15:0] positive_sine = {1'b0, stage2_sine_bits};
  wire signed [15:0] negative_cosine = -positive_cosine;
  wire signed [15:0] negative_sine = -positive_sine;

  always @(posedge clock) begin
    case (stage2_quadrant_cosine)
      2'd0: cosine <= positive_cosine;
      2'd1: cosine <= negative_sine;
      2'd2: cosine <= negative_cosine;
      default: cosine <= positive_sine;
    endcase
  end

  always @(posedge clock) begin
    case (stage2_quadrant_sine)
      2'd0: sine <= positive_sine;
      2'd1: sine <= positive_cosine;
      2'd2: sine <= negative_sine;
      default: sine <= negative_cosine;
    endcase
  end

endmodule
