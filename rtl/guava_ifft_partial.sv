// IFFT twiddle partial product

module guava_ifft_partial (
  input  wire [16:0] data,
  input  wire [8:0]  factor_upper,
  input  wire [8:0]  factor_lower,
  output wire [25:0] product
);

  // Each half of the data takes its own copy of the factor, so that no
  // factor register drives the whole product array.
  wire signed [8:0]  data_upper = data[16:8];
  wire signed [8:0]  data_lower = {1'b0, data[7:0]};
  wire signed [8:0]  upper_factor = factor_upper;
  wire signed [8:0]  lower_factor = factor_lower;
  wire signed [17:0] upper_product = data_upper * upper_factor;
  wire signed [17:0] lower_product = data_lower * lower_factor;

  assign product = {upper_product, 8'd0} + {{8{lower_product[17]}}, lower_product};

endmodule
