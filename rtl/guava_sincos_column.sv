// One bit column of the cosine and sine table

module guava_sincos_column #(
  parameter integer COLUMN = 0,
  parameter integer ZERO_BITS = 0,
  // 0: index register, table, value register; 1: table and value register;
  // 2: table alone, for a caller that registers what it selects from it
  parameter integer RANKS = 0
) (
  input  wire       clock,
  input  wire [9:0] folded,
  output reg        value
);

  genvar quarter;
  generate
    if (RANKS > 0) begin : g_merged
      // The fold and the table share a cycle: the caller's angle registers
      // load the fold, and the fold's outputs the table.
      wire table_bit;

      guava_sincos_table #(
        .COLUMN (COLUMN)
      ) u_table (
        .index ({folded[9:ZERO_BITS], {ZERO_BITS{1'b0}}}),
        .value (table_bit)
      );

      if (RANKS == 1) begin : g_value
        always @(posedge clock) begin
          value <= table_bit;
        end
      end else begin : g_open
        always @(*) begin
          value = table_bit;
        end
      end
    end else if (ZERO_BITS < 4) begin : g_quarters
      // A full column loads its index bits with about fifty gates, so each
      // quarter of the octant gets its own copy of the low index bits.
      localparam integer LOW_BITS = 7 - ZERO_BITS;
      wire [3:0] quarter_bits;
      wire       last_bit;
      reg  [1:0] stage1_quarter;
      reg        stage1_last;

      for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
        localparam [1:0] QUARTER = quarter;
        reg [LOW_BITS-1:0] stage1_index;

        always @(posedge clock) begin
          stage1_index <= folded[6:ZERO_BITS];
        end

        guava_sincos_table #(
          .COLUMN (COLUMN)
        ) u_table (
          .index ({1'b0, QUARTER, stage1_index, {ZERO_BITS{1'b0}}}),
          .value (quarter_bits[quarter])
        );
      end

      // the one entry past the last quarter, at 45 degrees
      guava_sincos_table #(
        .COLUMN (COLUMN)
      ) u_last (
        .index (10'd512),
        .value (last_bit)
      );

      always @(posedge clock) begin
        stage1_quarter <= folded[8:7];
        stage1_last <= folded[9];
      end

      always @(posedge clock) begin
        value <= stage1_last ? last_bit : quarter_bits[stage1_quarter];
      end
    end else begin : g_single
      wire               table_bit;
      reg  [9-ZERO_BITS:0] stage1_index;

      always @(posedge clock) begin
        stage1_index <= folded[9:ZERO_BITS];
      end

      guava_sincos_table #(
        .COLUMN (COLUMN)
      ) u_table (
        .index ({stage1_index, {ZERO_BITS{1'b0}}}),
        .value (table_bit)
      );

      always @(posedge clock) begin
        value <= table_bit;
      end
    end
  endgenerate

endmodule
