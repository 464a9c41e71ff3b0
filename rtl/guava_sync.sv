// Two-flop synchronizer wrapper

module guava_sync (
  input  wire clock,
  input  wire reset,
  input  wire data_in,
  output wire data_out
);

  reg stage0;
  reg stage1;

  always @(posedge clock) begin
    if (reset) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= data_in;
      stage1 <= stage0;
    end
  end

  assign data_out = stage1;

endmodule
