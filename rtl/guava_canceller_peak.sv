// Canceller rebuild of one peak

module guava_canceller_peak (
  input  wire         clock,
  input  wire         amplitude_clock,
  input  wire         constant_clock,
  input  wire         phase_clock,
  input  wire         tone_valid,
  input  wire         peak_valid,
  input  wire [9:0]   peak_bin,
  input  wire [5:0]   peak_delta,
  input  wire [127:0] peak_amplitude,
  input  wire [11:0]  theta,
  input  wire         mirror,
  output wire [127:0] rebuilt
);

  // Phase step 64k + delta in units of 2**-4 of 2*pi/4096, held negated, so
  // that the negation fills the step register's cycle and the phase only adds
  // (stage-slack report of R100).
  reg [15:0] step_negated;

  always @(posedge amplitude_clock) begin
    step_negated <= 16'd0 - ({peak_bin, 6'd0} + {{10{peak_delta[5]}}, peak_delta});
  end

  // Start the phase at half an LSB of the angle, so that its top 12 bits
  // are the rounded phase of the tone.
  reg [15:0] stage0_phase;

  always @(posedge phase_clock) begin
    stage0_phase <= tone_valid ? stage0_phase + step_negated : 16'd8;
  end

  // add the stored angle, negated for the mirror by inversion and a carry in
  wire [11:0] angle = theta + stage0_phase[15:4] + {11'd0, mirror};

  // look up the rotation, which takes stages 1 to 3
  wire [15:0] cosine;
  wire [15:0] sine;

  guava_sincos u_sincos (
    .clock  (clock),
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  wire [16:0] cosine_sine_sum = {cosine[15], cosine} + {sine[15], sine};

  // one product for each antenna
  genvar antenna;
  generate
    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_antenna
      guava_canceller_product u_product (
        .clock           (clock),
        .amplitude_clock (amplitude_clock),
        .constant_clock  (constant_clock),
        .peak_valid      (peak_valid),
        .amplitude       (peak_amplitude[antenna*32 +: 32]),
        .cosine          (cosine),
        .sine            (sine),
        .cosine_sine_sum (cosine_sine_sum),
        .rebuilt         (rebuilt[antenna*32 +: 32])
      );
    end
  endgenerate

endmodule
