// Cosine and sine table test, for each arrangement of the register ranks

module sincos_tb;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  // One design for each arrangement: LATE_RANKS 0 to 2 on every angle, and
  // the four arrangements of the IFFT's twiddles on angles in steps of 4, 16,
  // 64 and 256. With LATE_RANKS 3 the angle is carried on three ranks here,
  // as the twiddle carries its position. With OPEN_RESULT the output rank
  // is here, as the twiddle of pair 0 has it.
  localparam integer DESIGNS = 7;
  localparam [5*DESIGNS-1:0] ZERO_BITS_OF = {5'd8, 5'd6, 5'd4, 5'd2, 5'd0, 5'd0, 5'd0};
  localparam [5*DESIGNS-1:0] LATE_RANKS_OF = {5'd3, 5'd3, 5'd2, 5'd1, 5'd2, 5'd1, 5'd0};
  localparam [DESIGNS-1:0] OPEN_RESULT_OF = 7'b0001000;

  reg  [11:0] angle = 12'd0;
  wire [32*DESIGNS-1:0] results;
  reg  [31:0] expected [0:4095];
  string vectors;
  integer errors = 0;
  integer index;
  integer which;
  integer zero_bits;
  integer checked;

  genvar d;
  generate
    for (d = 0; d < DESIGNS; d = d + 1) begin : g_design
      localparam integer ZERO_BITS = ZERO_BITS_OF[5*d +: 5];
      localparam integer LATE_RANKS = LATE_RANKS_OF[5*d +: 5];
      localparam integer OPEN_RESULT = OPEN_RESULT_OF[d];
      localparam integer COPIES = (ZERO_BITS > 0 && LATE_RANKS < 3) ? 8 : 1;
      wire [31:0] table_result;
      wire [11:0] masked_angle = angle & ~((12'd1 << ZERO_BITS) - 12'd1);
      wire [11:0] design_angle;

      if (LATE_RANKS == 3) begin : g_carried
        reg [11:0] stage1_angle;
        reg [11:0] stage2_angle;
        reg [11:0] stage3_angle;

        always @(posedge clock) begin
          stage1_angle <= masked_angle;
          stage2_angle <= stage1_angle;
          stage3_angle <= stage2_angle;
        end

        assign design_angle = stage3_angle;
      end else begin : g_direct
        assign design_angle = masked_angle;
      end

      // several angle copies where a twiddle passes them
      guava_sincos #(
        .ZERO_BITS    (ZERO_BITS),
        .ANGLE_COPIES (COPIES),
        .LATE_RANKS   (LATE_RANKS),
        .OPEN_RESULT  (OPEN_RESULT)
      ) dut (
        .clock  (clock),
        .angle  ({COPIES{design_angle}}),
        .cosine (table_result[15:0]),
        .sine   (table_result[31:16])
      );

      if (OPEN_RESULT != 0) begin : g_output_rank
        reg [31:0] output_rank;

        always @(posedge clock) begin
          output_rank <= table_result;
        end

        assign results[32*d +: 32] = output_rank;
      end else begin : g_output
        assign results[32*d +: 32] = table_result;
      end
    end
  endgenerate

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/sincos.hex"}, expected);
    $display("sincos: checking 4096 angles on %0d arrangements", DESIGNS);
    checked = 0;
    for (index = 0; index < 4096 + 2; index = index + 1) begin
      @(negedge clock);
      if (index >= 2) begin
        for (which = 0; which < DESIGNS; which = which + 1) begin
          zero_bits = ZERO_BITS_OF[5*which +: 5];
          if ((((index - 2) >> zero_bits) << zero_bits) == index - 2) begin
            checked = checked + 1;
            if (results[32*which +: 32] !== expected[index - 2]) begin
              errors = errors + 1;
              $error("design %0d, angle %0d: got %h expected %h", which, index - 2,
                     results[32*which +: 32], expected[index - 2]);
            end
          end
        end
      end
      angle = index[11:0] + 12'd1;
    end
    $display("sincos: %0d results checked", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
