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

  reg [9:0] stage1_index;
  reg       stage1_swap;
  reg [1:0] stage1_quadrant;

  always @(posedge clock) begin
    stage1_index <= folded;
    stage1_swap <= octant_odd;
    stage1_quadrant <= quadrant;
  end

  // look up the octant
  wire [14:0] table_cosine;
  wire [14:0] table_sine;

  guava_sincos_table u_table (
    .index  (stage1_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  reg [14:0] stage2_cosine;
  reg [14:0] stage2_sine;
  reg [1:0]  stage2_quadrant;

  always @(posedge clock) begin
    stage2_cosine <= stage1_swap ? table_sine : table_cosine;
    stage2_sine <= stage1_swap ? table_cosine : table_sine;
    stage2_quadrant <= stage1_quadrant;
  end

  // rotate by the quadrant
  wire signed [15:0] positive_cosine = {1'b0, stage2_cosine};
  wire signed [15:0] positive_sine = {1'b0, stage2_sine};

  always @(posedge clock) begin
    case (stage2_quadrant)
      2'd0: begin
        cosine <= positive_cosine;
        sine <= positive_sine;
      end
      2'd1: begin
        cosine <= -positive_sine;
        sine <= positive_cosine;
      end
      2'd2: begin
        cosine <= -positive_cosine;
        sine <= -positive_sine;
      end
      default: begin
        cosine <= positive_sine;
        sine <= -positive_cosine;
      end
    endcase
  end

endmodule
