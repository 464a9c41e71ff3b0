// IFFT butterfly narrowing

module guava_ifft_narrow (
  input  wire [17:0] value,
  input  wire [1:0]  shift,
  output wire [15:0] result
);

  // round half up and shift, with one shift copy for each half
  wire [17:0] rounded = value + {17'b0, shift[0]};
  wire [17:0] shifted;

  assign shifted[8:0] = shift[0] ? rounded[9:1] : rounded[8:0];
  assign shifted[17:9] = shift[1] ? {rounded[17], rounded[17:10]} : rounded[17:9];

  // saturate to 16 bits
  wire overflow = (shifted[17:15] != 3'b000) & (shifted[17:15] != 3'b111);

  assign result = overflow ? {shifted[17], {15{~shifted[17]}}} : shifted[15:0];

endmodule
