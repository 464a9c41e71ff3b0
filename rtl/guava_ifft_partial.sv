// IFFT twiddle partial product

module guava_ifft_partial (
  input  wire [16:0] data_0,
  input  wire [16:0] data_1,
  input  wire [8:0]  factor_0,
  input  wire [8:0]  factor_1,
  input  wire [8:0]  factor_2,
  output wire [25:0] product
);

  // Multiply in pieces of at most six bits, so that no operand register
  // drives a whole product array. Copy n of the data meets nibble n of the
  // factor, and copy m of the factor meets piece m of the data.
  wire signed [25:0] piece_0_0 = $signed({1'b0, data_0[5:0]}) * $signed({1'b0, factor_0[3:0]});
  wire signed [25:0] piece_0_1 = $signed({1'b0, data_0[11:6]}) * $signed({1'b0, factor_1[3:0]});
  wire signed [25:0] piece_0_2 = $signed(data_0[16:12]) * $signed({1'b0, factor_2[3:0]});
  wire signed [25:0] piece_1_0 = $signed({1'b0, data_1[5:0]}) * $signed(factor_0[8:4]);
  wire signed [25:0] piece_1_1 = $signed({1'b0, data_1[11:6]}) * $signed(factor_1[8:4]);
  wire signed [25:0] piece_1_2 = $signed(data_1[16:12]) * $signed(factor_2[8:4]);

  assign product = piece_0_0 + (piece_0_1 <<< 6) + (piece_0_2 <<< 12)
                 + (piece_1_0 <<< 4) + (piece_1_1 <<< 10) + (piece_1_2 <<< 16);

endmodule
