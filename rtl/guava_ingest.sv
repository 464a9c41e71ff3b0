// Tone stream ingest

module guava_ingest (
  input  wire         clock,
  input  wire         reset,
  input  wire        port_reset,
  input  wire         scan_enable,

  input  wire         tone_valid,
  output wire         tone_ready,
  input  wire [31:0]  tone_data,
  input  wire [1:0]   tone_antenna,
  input  wire         tone_last,

  input  wire         residual_release,
  output wire         occasion_ready,
  output wire         packet_error,

  output wire         bank_write,
  output wire [1:0]   bank_antenna,
  output wire [7:0]   bank_address,
  output wire [127:0] bank_data
);

  localparam [9:0] FINAL_BEAT = 10'd838;

  // packet state
  reg        ready;
  reg        beat_valid;
  reg        in_packet;
  reg        dropping;
  reg [9:0]  beat;
  reg [1:0]  packet_antenna;
  reg [1:0]  expected_antenna;
  reg        full;
  reg        error_pulse;
  reg        write_pulse;
  reg [1:0]  write_antenna;
  reg [7:0]  write_address;

  // registered beat
  reg [31:0] beat_data;
  reg [1:0]  beat_antenna;
  reg        beat_last;

  // tone word lanes
  reg [31:0] lane0;
  reg [31:0] lane1;
  reg [31:0] lane2;
  reg [31:0] lane3;

  // No beat is taken in a cycle in which the core reset is asserted, even before the flops see it.
  assign tone_ready = ready & ~port_reset;

  wire accept = tone_valid & tone_ready;

  // clock gates
  wire unit_enable = reset | tone_valid | beat_valid | write_pulse | error_pulse | residual_release | (~ready & ~full);
  wire unit_clock;
  wire beat_clock;
  wire [3:0] lane_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  guava_clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clock (beat_clock)
  );

  // check the beat against the packet
  wire first = ~in_packet;
  wire antenna_zero = (beat_antenna == 2'd0);
  wire antenna_expected = (beat_antenna == expected_antenna);
  wire final_beat = (beat == FINAL_BEAT);
  wire [1:0] lane = beat[1:0];

  wire take_first = antenna_zero | (~dropping & antenna_expected);
  wire active = beat_valid & (first ? take_first : ~dropping);
  wire order_error = beat_valid & first & ~dropping & (antenna_zero ? (expected_antenna != 2'd0) : ~antenna_expected);
  wire antenna_change = ~first & (beat_antenna != packet_antenna);
  wire last_error = beat_last ? ~final_beat : final_beat;
  wire beat_error = active & (antenna_change | last_error);
  wire packet_good = active & final_beat & beat_last & ~antenna_change;
  wire word_write = active & ~beat_error & (final_beat | (lane == 2'd3));
  wire full_next = (full & ~residual_release) | (packet_good & (beat_antenna == 2'd3));

  // lane clock gates
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_lane_gate
      wire lane_load = beat_valid & ((lane == index) | ((index == 3) & final_beat));

      guava_clock_gate u_lane_gate (
        .clock       (clock),
        .enable      (lane_load),
        .scan_enable (scan_enable),
        .gated_clock (lane_clock[index])
      );
    end
  endgenerate

  // register the beat
  always @(posedge beat_clock) begin
    beat_data <= tone_data;
    beat_antenna <= tone_antenna;
    beat_last <= tone_last;
  end

  // pack four tones into one word
  always @(posedge lane_clock[0]) begin
    lane0 <= beat_data;
  end

  always @(posedge lane_clock[1]) begin
    lane1 <= beat_data;
  end

  always @(posedge lane_clock[2]) begin
    lane2 <= beat_data;
  end

  // Lane 3 of word 209 lies past tone 838 and is written as zero.
  always @(posedge lane_clock[3]) begin
    lane3 <= final_beat ? 32'd0 : beat_data;
  end

  // track packets and the occasion
  always @(posedge unit_clock) begin
    if (reset) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      in_packet <= 1'b0;
      dropping <= 1'b0;
      beat <= 10'd0;
      expected_antenna <= 2'd0;
      full <= 1'b0;
      error_pulse <= 1'b0;
      write_pulse <= 1'b0;
    end else begin
      // The ready flop drops after every last beat, one cycle before the packet is checked.
      ready <= ~full_next & ~(accept & tone_last);
      beat_valid <= accept;
      full <= full_next;
      error_pulse <= order_error | beat_error;
      write_pulse <= word_write;

      if (beat_valid) begin
        in_packet <= ~beat_last;
        beat <= beat_last ? 10'd0 : beat + 10'd1;
        if (first & antenna_zero) begin
          dropping <= beat_error;
        end else begin
          dropping <= dropping | order_error | beat_error;
        end
      end

      if (packet_good) begin
        expected_antenna <= beat_antenna + 2'd1;
      end
    end
  end

  // word address and packet antenna
  always @(posedge unit_clock) begin
    if (beat_valid & first) begin
      packet_antenna <= beat_antenna;
    end
    if (word_write) begin
      write_antenna <= beat_antenna;
      write_address <= beat[9:2];
    end
  end

  assign occasion_ready = full;
  assign packet_error = error_pulse;
  assign bank_write = write_pulse;
  assign bank_antenna = write_antenna;
  assign bank_address = write_address;
  assign bank_data = {lane3, lane2, lane1, lane0};

endmodule
