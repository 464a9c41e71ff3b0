// Reset synchronizer wrapper

module guava_reset_sync (
  input  wire clock,
  input  wire reset_in_n,
  output wire reset_out
);

  reg stage0;
  reg stage1;

  // assert at once, release on the second edge
  always @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  assign reset_out = ~stage1;

endmodule
