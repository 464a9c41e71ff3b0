// Integrated clock gate wrapper

module guava_clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire scan_enable,
  output wire gated_clock
);

  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
