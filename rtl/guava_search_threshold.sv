// Search threshold from the noise mean

module guava_search_threshold (
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_enable,
  input  wire        start,
  input  wire [15:0] noise_mean,
  input  wire [15:0] factor,
  output reg         ready,
  output reg  [15:0] threshold
);

  reg        running;
  reg        rounding;
  reg [3:0]  step;
  reg [15:0] multiplier;
  reg [15:0] product_high;
  reg [8:0]  product_low;

  // sequence one factor bit per cycle
  always @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      rounding <= 1'b0;
      ready <= 1'b0;
      step <= 4'd0;
    end else begin
      ready <= rounding;
      rounding <= running & (step == 4'd15);
      if (start) begin
        running <= 1'b1;
        step <= 4'd0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'd15) begin
          running <= 1'b0;
        end
      end
    end
  end

  // multiply by shift and add
  wire product_clock;

  guava_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (start | running),
    .scan_enable (scan_enable),
    .gated_clock (product_clock)
  );

  wire [16:0] partial_sum = {1'b0, product_high} + (multiplier[0] ? {1'b0, noise_mean} : 17'd0);

  always @(posedge product_clock) begin
    if (start) begin
      multiplier <= factor;
      product_high <= 16'd0;
      product_low <= 9'd0;
    end else begin
      multiplier <= {1'b0, multiplier[15:1]};
      product_high <= partial_sum[16:1];
      product_low <= {partial_sum[0], product_low[8:1]};
    end
  end

  // Only product bits 15 to 7 are kept below the high half, because the
  // threshold rounds bit 7 away.
  wire [16:0] rounded = {1'b0, product_high[7:0], product_low[8:1]} + {16'd0, product_low[0]};
  wire        overflow = (product_high[15:8] != 8'd0) | rounded[16];

  // round half up by 8 bits, then saturate
  wire threshold_clock;

  guava_clock_gate u_threshold_gate (
    .clock       (clock),
    .enable      (rounding),
    .scan_enable (scan_enable),
    .gated_clock (threshold_clock)
  );

  always @(posedge threshold_clock) begin
    threshold <= overflow ? 16'hFFFF : rounded[15:0];
  end

endmodule
