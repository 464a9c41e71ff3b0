// Capture offset estimator

module guava_capture_estimate (
  input  wire        clock,
  input  wire        scan_enable,
  input  wire        accumulator_valid,
  input  wire [12:0] accumulator_tag,
  input  wire [35:0] accumulator,
  input  wire        divide,
  input  wire        search,
  input  wire [2:0]  search_position,
  input  wire [12:0] threshold,
  output wire [35:0] numerator,
  output wire [5:0]  trial,
  output wire [5:0]  magnitude,
  output wire        negative
);

  localparam integer TAG_LAST = 1;
  localparam integer TAG_ACTION = 6;

  localparam [1:0] ACTION_AFTER = 2'd1;
  localparam [1:0] ACTION_BEFORE = 2'd2;
  localparam [1:0] ACTION_CENTER = 2'd3;

  reg [35:0] remainder;
  reg [34:0] divisor;
  reg [12:0] quotient;
  reg [5:0]  search_magnitude;
  reg        side_negative;

  // bin powers at the end of each group
  wire [1:0] action = accumulator_tag[TAG_ACTION +: 2];
  wire power_done = accumulator_valid & accumulator_tag[TAG_LAST];
  wire after_done = power_done & (action == ACTION_AFTER);
  wire before_done = power_done & (action == ACTION_BEFORE);
  wire center_done = power_done & (action == ACTION_CENTER);
  wire before_larger = accumulator > remainder;

  wire enable = after_done | before_done | center_done | divide | search;
  wire estimate_clock;

  guava_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clock (estimate_clock)
  );

  // restoring division step
  wire [36:0] difference = {1'b0, remainder} - {2'b00, divisor};
  wire        quotient_bit = ~difference[36];
  wire [35:0] kept = quotient_bit ? difference[35:0] : remainder;

  // threshold search step
  assign trial = search_magnitude | (6'd1 << search_position);
  wire trial_in_range = ~trial[5] | (trial[4:0] == 5'd0);
  wire accept = trial_in_range & (quotient >= threshold);

  always @(posedge estimate_clock) begin
    if (after_done) begin
      remainder <= accumulator;
      side_negative <= 1'b0;
    end else if (before_done) begin
      if (before_larger) begin
        remainder <= accumulator;
      end
      side_negative <= before_larger;
    end else if (divide) begin
      remainder <= {kept[34:0], 1'b0};
    end

    if (center_done) begin
      divisor <= accumulator[34:0];
    end

    if (divide) begin
      quotient <= {quotient[11:0], quotient_bit};
    end

    if (divide) begin
      search_magnitude <= 6'd0;
    end else if (search & accept) begin
      search_magnitude <= trial;
    end
  end

  assign numerator = remainder;
  assign magnitude = search_magnitude;
  assign negative = side_negative;

endmodule
