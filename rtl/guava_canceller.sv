// Peak canceller

module guava_canceller
  import guava_pkg::*;
(
  input  wire                  clock,
  input  wire                  reset,
  input  wire                  scan_enable,
  input  wire                  start,
  input  wire [1:0]            slot,
  input  wire                  mirror,
  output reg                   done,
  input  wire [NPEAK-1:0]      peak_valid,
  input  wire [NPEAK*10-1:0]   peak_bin,
  input  wire [NPEAK*6-1:0]    peak_delta,
  input  wire [NPEAK*4*32-1:0] peak_amplitude,
  output reg                   roots_enable,
  output reg  [7:0]            roots_address,
  input  wire [127:0]          roots_data,
  output reg                   residual_enable,
  output reg                   residual_write,
  output reg  [7:0]            residual_address,
  output wire [511:0]          residual_write_data,
  input  wire [511:0]          residual_read_data,
  output reg  [15:0]           cancel_cycles
);

  localparam [9:0]  LAST_TONE = 10'd839;
  localparam [6:0]  ROOT_WORDS = 7'd84;
  localparam [15:0] TONE_FIRST = 16'd3;
  localparam integer WRITE_DELAY = 3;

  reg        active;
  reg [2:0]  active_copy;
  reg        constant_load;
  reg [15:0] cycle;
  reg        tone_valid;
  reg [NPEAK:0] tone_valid_copy;
  reg [9:0]  tone;
  reg [9:0]  position;
  reg        mirror_copy;
  reg        roots_valid;
  reg [6:0]  roots_count;
  reg [4:0]  chain_valid;
  reg [9:0]  chain_lane;
  reg [4:0]  chain_last;
  reg [3:0]  lane_load;
  reg        read_valid;
  reg        stored_valid;
  reg        read_last;
  reg        data_last;
  reg        stored_last;
  reg        write_last;
  reg [15:0] pass_copy;

  // pass start, ignored while a pass runs
  wire launch = start & ~active;

  // clock gates
  wire unit_clock;
  wire amplitude_clock;
  wire constant_clock;
  wire phase_clock;
  wire root_clock;
  wire read_clock;
  wire write_clock;
  wire cycles_clock;
  wire [3:0] lane_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (start | active | reset),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  guava_clock_gate u_amplitude_gate (
    .clock       (clock),
    .enable      (launch),
    .scan_enable (scan_enable),
    .gated_clock (amplitude_clock)
  );

  guava_clock_gate u_constant_gate (
    .clock       (clock),
    .enable      (constant_load),
    .scan_enable (scan_enable),
    .gated_clock (constant_clock)
  );

  guava_clock_gate u_phase_gate (
    .clock       (clock),
    .enable      (launch | tone_valid_copy[NPEAK]),
    .scan_enable (scan_enable),
    .gated_clock (phase_clock)
  );

  guava_clock_gate u_root_gate (
    .clock       (clock),
    .enable      (roots_valid),
    .scan_enable (scan_enable),
    .gated_clock (root_clock)
  );

  guava_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_valid),
    .scan_enable (scan_enable),
    .gated_clock (read_clock)
  );

  guava_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (stored_valid),
    .scan_enable (scan_enable),
    .gated_clock (write_clock)
  );

  guava_clock_gate u_cycles_gate (
    .clock       (clock),
    .enable      (write_last | reset),
    .scan_enable (scan_enable),
    .gated_clock (cycles_clock)
  );

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_gate
      guava_clock_gate u_lane_gate (
        .clock       (clock),
        .enable      (lane_load[lane]),
        .scan_enable (scan_enable),
        .gated_clock (lane_clock[lane])
      );
    end
  endgenerate

  // pass state and cycle count
  wire active_next = launch | (active & ~done);

  always @(posedge unit_clock) begin
    if (reset) begin
      active <= 1'b0;
      active_copy <= 3'b000;
      constant_load <= 1'b0;
      done <= 1'b0;
    end else begin
      active <= active_next;
      active_copy <= {3{active_next}};
      constant_load <= launch;
      done <= write_last;
    end
  end

  always @(posedge unit_clock) begin
    if (reset) begin
      cycle <= 16'd0;
    end else if (active_copy[0]) begin
      cycle <= cycle + 16'd1;
    end else begin
      cycle <= {15'd0, start};
    end
  end

  always @(posedge cycles_clock) begin
    if (reset) begin
      cancel_cycles <= 16'd0;
    end else begin
      cancel_cycles <= cycle + 16'd1;
    end
  end

  // settings of the pass
  always @(posedge unit_clock) begin
    if (!active) begin
      mirror_copy <= mirror;
    end
  end

  // Feed tones 0 to 839 to the rebuild, one a cycle. Tone 839 does not
  // exist, but it keeps the lanes of the last word regular, and its sum is
  // masked at the subtraction.
  wire tone_first = active & (cycle == TONE_FIRST - 16'd1);
  wire tone_valid_next = tone_first | (tone_valid & (tone != LAST_TONE));

  always @(posedge unit_clock) begin
    if (reset) begin
      tone_valid <= 1'b0;
      tone_valid_copy <= {(NPEAK + 1){1'b0}};
    end else begin
      tone_valid <= tone_valid_next;
      tone_valid_copy <= {(NPEAK + 1){tone_valid_next}};
    end
  end

  always @(posedge unit_clock) begin
    if (reset) begin
      tone <= 10'd0;
    end else if (tone_valid) begin
      tone <= tone + 10'd1;
    end else begin
      tone <= 10'd0;
    end
  end

  always @(posedge unit_clock) begin
    if (reset) begin
      position <= 10'd1;
    end else if (tone_valid_copy[NPEAK]) begin
      position <= {position[8:0], position[9]};
    end else begin
      position <= 10'd1;
    end
  end

  // read the root word of ten tones two cycles before its first tone
  reg [7:0] root_base;

  always @(*) begin
    case (slot)
      2'd0: root_base = 8'd0;
      2'd1: root_base = 8'd84;
      2'd2: root_base = 8'd168;
      default: root_base = 8'd252;
    endcase
  end

  wire roots_next = launch | (tone_valid & position[7] & (roots_count != ROOT_WORDS));

  always @(posedge unit_clock) begin
    if (reset) begin
      roots_enable <= 1'b0;
      roots_valid <= 1'b0;
    end else begin
      roots_enable <= roots_next;
      roots_valid <= roots_enable;
    end
  end

  always @(posedge unit_clock) begin
    if (reset) begin
      roots_count <= 7'd0;
      roots_address <= 8'd0;
    end else if (!active_copy[1]) begin
      roots_count <= 7'd0;
      roots_address <= root_base;
    end else if (roots_enable) begin
      roots_count <= roots_count + 7'd1;
      roots_address <= roots_address + 8'd1;
    end
  end

  reg [119:0] root_word;

  always @(posedge root_clock) begin
    root_word <= roots_data[119:0];
  end

  // select the stored angle of the tone, inverted for the mirror root
  reg [11:0] theta_selected;
  integer index;

  always @(*) begin
    theta_selected = 12'd0;
    for (index = 0; index < 10; index = index + 1) begin
      theta_selected = theta_selected | (root_word[index*12 +: 12] & {12{position[index]}});
    end
  end

  wire [11:0] theta = theta_selected ^ {12{mirror_copy}};

  // rebuild each peak
  wire [NPEAK*128-1:0] rebuilt;

  genvar peak;
  generate
    for (peak = 0; peak < NPEAK; peak = peak + 1) begin : g_peak
      guava_canceller_peak u_peak (
        .clock           (unit_clock),
        .amplitude_clock (amplitude_clock),
        .constant_clock  (constant_clock),
        .phase_clock     (phase_clock),
        .tone_valid      (tone_valid_copy[peak]),
        .peak_valid      (peak_valid[peak]),
        .peak_bin        (peak_bin[peak*10 +: 10]),
        .peak_delta      (peak_delta[peak*6 +: 6]),
        .peak_amplitude  (peak_amplitude[peak*128 +: 128]),
        .theta           (theta),
        .mirror          (mirror_copy),
        .rebuilt         (rebuilt[peak*128 +: 128])
      );
    end
  endgenerate

  // follow each tone to its lane register
  always @(posedge unit_clock) begin
    if (reset) begin
      chain_valid <= 5'd0;
      chain_lane <= 10'd0;
      chain_last <= 5'd0;
    end else begin
      chain_valid <= {chain_valid[3:0], tone_valid};
      chain_lane <= {chain_lane[7:0], tone[1:0]};
      chain_last <= {chain_last[3:0], tone == LAST_TONE};
    end
  end

  // Read each word one cycle before the sum of its last tone is loaded, and
  // register both the read data and the new word. The bank's late read data
  // and the hold buffers on its inputs leave no room for the subtraction
  // between them.
  wire [1:0] lane_next = chain_lane[9:8];
  wire read_next = chain_valid[3] & (chain_lane[7:6] == 2'd3);

  always @(posedge unit_clock) begin
    if (reset) begin
      lane_load <= 4'd0;
      residual_enable <= 1'b0;
      residual_write <= 1'b0;
      read_valid <= 1'b0;
      stored_valid <= 1'b0;
      read_last <= 1'b0;
      data_last <= 1'b0;
      stored_last <= 1'b0;
      write_last <= 1'b0;
      pass_copy <= 16'd0;
    end else begin
      lane_load[0] <= chain_valid[4] & (lane_next == 2'd0);
      lane_load[1] <= chain_valid[4] & (lane_next == 2'd1);
      lane_load[2] <= chain_valid[4] & (lane_next == 2'd2);
      lane_load[3] <= chain_valid[4] & (lane_next == 2'd3);
      residual_enable <= read_next | stored_valid;
      residual_write <= stored_valid;
      read_valid <= residual_enable & ~residual_write;
      stored_valid <= read_valid;
      read_last <= read_next & chain_last[3];
      data_last <= read_last;
      stored_last <= data_last;
      write_last <= stored_last;
      pass_copy <= {16{data_last}};
    end
  end

  always @(posedge unit_clock) begin
    if (reset) begin
      residual_address <= 8'd0;
    end else if (!active_copy[2]) begin
      residual_address <= 8'd0;
    end else if (residual_write) begin
      residual_address <= residual_address + 8'd1;
    end
  end

  // sum the peaks, exact in 18 bits
  wire [143:0] rebuilt_sum;

  genvar antenna;
  genvar component;
  generate
    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_sum_antenna
      for (component = 0; component < 2; component = component + 1) begin : g_sum_component
        wire [18*(NPEAK+1)-1:0] partial;

        assign partial[17:0] = 18'd0;

        for (peak = 0; peak < NPEAK; peak = peak + 1) begin : g_sum_peak
          wire [15:0] term = rebuilt[(peak*4 + antenna)*32 + component*16 +: 16];

          assign partial[(peak+1)*18 +: 18] = partial[peak*18 +: 18] + {{2{term[15]}}, term};
        end

        assign rebuilt_sum[(antenna*2 + component)*18 +: 18] = partial[NPEAK*18 +: 18];
      end
    end
  endgenerate

  // hold the sums of the four tones of a word
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg [143:0] stage7_rebuilt;

      always @(posedge lane_clock[lane]) begin
        stage7_rebuilt <= rebuilt_sum;
      end
    end
  endgenerate

  // register the stored word as it leaves the banks
  reg [511:0] stage7_stored;

  always @(posedge read_clock) begin
    stage7_stored <= residual_read_data;
  end

  // subtract and saturate, passing lane 3 of the last word unchanged
  generate
    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_subtract_antenna
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_subtract_lane
        for (component = 0; component < 2; component = component + 1) begin : g_subtract_component
          localparam integer WORD_BIT = antenna*128 + lane*32 + component*16;
          localparam integer SUM_BIT = (antenna*2 + component)*18;

          wire [15:0] old_value = stage7_stored[WORD_BIT +: 16];
          wire [17:0] lane_sum = g_lane[lane].stage7_rebuilt[SUM_BIT +: 18];
          // a copy of the pass flag for each half of the subtrahend
          wire [1:0]  pass = (lane == 3) ? pass_copy[(antenna*2 + component)*2 +: 2] : 2'b00;
          wire [17:0] subtrahend = lane_sum & {{9{~pass[1]}}, {9{~pass[0]}}};
          wire [18:0] difference = {{3{old_value[15]}}, old_value} - {subtrahend[17], subtrahend};
          wire        in_range = (difference[18:15] == 4'b0000) | (difference[18:15] == 4'b1111);
          wire [15:0] limit = difference[18] ? 16'h8000 : 16'h7fff;

          reg [15:0] stage8_residual;

          always @(posedge write_clock) begin
            stage8_residual <= in_range ? difference[15:0] : limit;
          end

          assign residual_write_data[WORD_BIT +: 16] = stage8_residual;
        end
      end
    end
  endgenerate

  // every write-back goes to the word read WRITE_DELAY cycles earlier
  always @(posedge clock) begin
    if (!reset && residual_enable && residual_write) begin
      assert ($past(residual_enable & ~residual_write, WRITE_DELAY) && ($past(residual_address, WRITE_DELAY) == residual_address))
        else $error("canceller: write-back of word %0d without its read %0d cycles earlier", residual_address, WRITE_DELAY);
    end
  end

  // every read without a reset after it is written back WRITE_DELAY cycles later
  always @(posedge clock) begin
    if (!reset && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && $past(residual_enable & ~residual_write, WRITE_DELAY)) begin
      assert (residual_enable && residual_write && (residual_address == $past(residual_address, WRITE_DELAY)))
        else $error("canceller: no write-back of word %0d read %0d cycles earlier", $past(residual_address, WRITE_DELAY), WRITE_DELAY);
    end
  end

endmodule
