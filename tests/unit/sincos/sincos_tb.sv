// Cosine and sine table test

module sincos_tb;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg  [11:0] angle = 12'd0;
  wire [15:0] cosine;
  wire [15:0] sine;
  reg  [31:0] expected [0:4095];
  string vectors;
  integer errors = 0;
  integer index;

  guava_sincos dut (
    .clock  (clock),
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/sincos.hex"}, expected);
    $display("sincos: checking 4096 angles");
    for (index = 0; index < 4096 + 2; index = index + 1) begin
      @(negedge clock);
      if (index >= 2) begin
        if ({sine, cosine} !== expected[index - 2]) begin
          errors = errors + 1;
          $error("angle %0d: got %h expected %h", index - 2, {sine, cosine}, expected[index - 2]);
        end
      end
      angle = index[11:0] + 12'd1;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
