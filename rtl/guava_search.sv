// Window search

module guava_search
  import guava_pkg::*;
(
  input  wire                     clock,
  input  wire                     reset,
  input  wire                     scan_enable,
  input  wire                     start,
  input  wire [1:0]               neighbor_copies,
  input  wire                     mirror,
  input  wire [1:0]               slot,
  input  wire [3:0]               carrier,
  input  wire [9:0]               ncs,
  input  wire [15:0]              threshold_own,
  input  wire [15:0]              threshold_neighbor,
  input  wire [2:0]               pass_limit,
  input  wire [15:0]              noise_mean,
  output reg                      done,
  output wire                     profile_enable,
  output wire [7:0]               profile_address,
  input  wire [63:0]              profile_read_data,
  output reg                      record_valid,
  input  wire                     record_ready,
  output reg  [63:0]              record_data,
  output wire [LIST_DEPTH*10-1:0] list_bins,
  output wire [3:0]               list_length,
  output wire [10:0]              above_count
);

  // The neighbor flag comes in two copies: one selects the threshold factor,
  // the other steers the rest of the search.
  wire neighbor = neighbor_copies[0];
  wire neighbor_factor = neighbor_copies[1];

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_THRESHOLD = 2'd1;
  localparam [1:0] STATE_SCAN = 2'd2;
  localparam [1:0] STATE_FINISH = 2'd3;

  localparam integer GROUPS = (LIST_DEPTH + 3) / 4;

  // positions are compared in 1/2048 of a sample, in which one bin is 1678
  localparam [10:0] BIN_STEP = 11'd1678;
  localparam [15:0] HALF_BIN = 16'd839;
  localparam [10:0] TONE_COUNT = 11'd839;

  reg  [1:0] state;
  wire       idle = (state == STATE_IDLE);
  wire       scanning = (state == STATE_SCAN);
  wire       begin_search = start & idle;

  // a held record stalls every scan stage
  wire advance = ~record_valid | record_ready;
  wire scan_step = scanning & advance;

  // unit clock
  wire unit_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (reset | start | ~idle | done),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // settings of this search
  wire settings_clock;

  guava_clock_gate u_settings_gate (
    .clock       (unit_clock),
    .enable      (begin_search),
    .scan_enable (scan_enable),
    .gated_clock (settings_clock)
  );

  reg        list_mode;
  reg [9:0]  window_ncs;
  reg [10:0] ncs_negative;

  localparam [3:0] PEAKS = 4'(NPEAK);
  localparam [2:0] MOST_PASSES = 3'(PASS_LIMIT_MAX);

  wire       whole_profile = neighbor | (ncs == 10'd0) | (ncs > TONE_COUNT[9:0]);
  wire [9:0] search_ncs = whole_profile ? TONE_COUNT[9:0] : ncs;
  wire [2:0] passes = (pass_limit > MOST_PASSES) ? MOST_PASSES : pass_limit;

  always @(posedge settings_clock) begin
    list_mode <= neighbor;
    window_ncs <= search_ncs;
    ncs_negative <= 11'd0 - {1'b0, search_ncs};
  end

  // The scan runs down the profile from the last bin of window 0, which is
  // found by dividing its end position by one bin while the threshold forms.
  reg        dividing;
  reg [3:0]  divide_step;
  reg [10:0] divide_remainder;
  reg [10:0] window_end;

  wire [9:0]  end_sample = search_ncs - {9'd0, mirror & ~neighbor};
  wire [11:0] divide_partial = {divide_remainder, HALF_BIN[4'd10 - divide_step]};
  wire        divide_fits = (divide_partial >= {1'b0, BIN_STEP});
  wire [11:0] divide_difference = divide_partial - {1'b0, BIN_STEP};

  wire divide_clock;

  guava_clock_gate u_divide_gate (
    .clock       (unit_clock),
    .enable      (begin_search | dividing),
    .scan_enable (scan_enable),
    .gated_clock (divide_clock)
  );

  always @(posedge divide_clock) begin
    if (begin_search) begin
      divide_remainder <= {1'b0, end_sample};
      window_end <= 11'd0;
    end else begin
      divide_remainder <= divide_fits ? divide_difference[10:0] : divide_partial[10:0];
      window_end <= {window_end[9:0], divide_fits};
    end
  end

  // threshold
  wire        threshold_ready;
  wire [15:0] threshold;

  guava_search_threshold u_threshold (
    .clock       (unit_clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .start       (begin_search),
    .noise_mean  (noise_mean),
    .factor      (neighbor_factor ? threshold_neighbor : threshold_own),
    .ready       (threshold_ready),
    .threshold   (threshold)
  );

  // Scan registers are preset while the threshold is formed. Each group of
  // them has its own copy of the preset flag to keep fanout low.
  reg preset_control;
  reg preset_read;
  reg preset_read_copy;
  reg preset_bin;
  reg preset_bin_copy;
  reg preset_edge_low;
  reg preset_edge_low_copy;
  reg preset_edge_high;
  reg preset_edge_high_copy;
  reg preset_later;
  reg preset_later_copy;
  reg preset_final;
  reg preset_count;

  always @(posedge unit_clock) begin
    if (reset | threshold_ready) begin
      preset_control <= 1'b0;
      preset_read <= 1'b0;
      preset_read_copy <= 1'b0;
      preset_bin <= 1'b0;
      preset_bin_copy <= 1'b0;
      preset_edge_low <= 1'b0;
      preset_edge_low_copy <= 1'b0;
      preset_edge_high <= 1'b0;
      preset_edge_high_copy <= 1'b0;
      preset_later <= 1'b0;
      preset_later_copy <= 1'b0;
      preset_final <= 1'b0;
      preset_count <= 1'b0;
    end else if (begin_search) begin
      preset_control <= 1'b1;
      preset_read <= 1'b1;
      preset_read_copy <= 1'b1;
      preset_bin <= 1'b1;
      preset_bin_copy <= 1'b1;
      preset_edge_low <= 1'b1;
      preset_edge_low_copy <= 1'b1;
      preset_edge_high <= 1'b1;
      preset_edge_high_copy <= 1'b1;
      preset_later <= 1'b1;
      preset_later_copy <= 1'b1;
      preset_final <= 1'b1;
      preset_count <= 1'b1;
    end
  end

  // control and valid flags
  reg       reading;
  reg       tracking;
  reg [4:0] fill_count;
  reg       stage1_valid;
  reg       stage2_valid;
  reg       stage3_valid;
  reg       stage3_peak;
  reg       best_valid;
  reg [10:0] peak_count;

  wire center_last;
  wire center_final;
  wire chosen_valid;
  wire record_load;
  wire list_insert;

  wire primed = fill_count[4];
  wire shift_step = scan_step & stage1_valid;
  wire track_step = shift_step & primed & tracking;
  wire window_step = scan_step & stage3_valid;

  // read one bin per cycle, down the profile
  wire scan_clock;

  guava_clock_gate u_scan_gate (
    .clock       (unit_clock),
    .enable      (preset_read | scan_step),
    .scan_enable (scan_enable),
    .gated_clock (scan_clock)
  );

  reg [9:0] read_bin;
  reg [7:0] stage1_word;
  reg [1:0] stage1_lane_low;
  reg [1:0] stage1_lane_high;

  wire [9:0] read_first = window_end[9:0] + 10'd7;
  wire [9:0] read_next = read_bin - 10'd1;

  always @(posedge scan_clock) begin
    if (preset_read) begin
      read_bin[4:0] <= read_first[4:0];
    end else begin
      read_bin[4:0] <= read_next[4:0];
    end
    if (preset_read_copy) begin
      read_bin[9:5] <= read_first[9:5];
    end else begin
      read_bin[9:5] <= read_next[9:5];
    end
    stage1_word <= read_bin[7:0];
    stage1_lane_low <= read_bin[9:8];
    stage1_lane_high <= read_bin[9:8];
  end

  // While stalled, the bank reads the pending word again, so that its data is
  // still on the read port when the scan moves on.
  assign profile_enable = reading | stage1_valid;
  assign profile_address = advance ? read_bin[7:0] : stage1_word;

  wire [15:0] read_power;

  assign read_power[7:0] = profile_read_data[stage1_lane_low * 16 +: 8];
  assign read_power[15:8] = profile_read_data[stage1_lane_high * 16 + 8 +: 8];

  // shift the bins through a window of 17
  wire window_clock;

  guava_clock_gate u_window_gate (
    .clock       (unit_clock),
    .enable      (shift_step),
    .scan_enable (scan_enable),
    .gated_clock (window_clock)
  );

  reg [15:0] stage2_bins [0:16];
  reg [15:0] stage2_center_local;
  reg [15:0] stage2_center_early;
  reg [15:0] stage2_center_late;
  integer position;

  always @(posedge window_clock) begin
    stage2_bins[0] <= read_power;
    for (position = 1; position < 17; position = position + 1) begin
      stage2_bins[position] <= stage2_bins[position - 1];
    end
    stage2_center_local <= stage2_bins[7];
    stage2_center_early <= stage2_bins[7];
    stage2_center_late <= stage2_bins[7];
  end

  // track windows one center bin at a time
  wire tracker_clock;

  guava_clock_gate u_tracker_gate (
    .clock       (unit_clock),
    .enable      (preset_control | track_step),
    .scan_enable (scan_enable),
    .gated_clock (tracker_clock)
  );

  reg [21:0] start_distance;
  reg        last_for_shift;
  reg        last_for_index;
  reg [10:0] later_shift;
  reg        final_window;
  reg [9:0]  window_index;
  reg [9:0]  center_bin;

  // The distance from the center bin up to its window's start position, in
  // 1/2048 sample, turns non-negative at the window's first bin.
  assign center_last = ~start_distance[21];
  assign center_final = center_last & final_window;

  wire [21:0] first_distance = {ncs_negative, 11'd0} + {10'd0, {1'b0, divide_remainder} + {1'b0, BIN_STEP}};
  wire [21:0] distance_next = start_distance + {center_last ? ncs_negative : 11'd0, BIN_STEP};
  wire [10:0] later_shift_next = later_shift + {1'b0, window_ncs};

  always @(posedge tracker_clock) begin
    if (preset_edge_low) begin
      start_distance[5:0] <= first_distance[5:0];
    end else begin
      start_distance[5:0] <= distance_next[5:0];
    end
    if (preset_edge_low_copy) begin
      start_distance[10:6] <= first_distance[10:6];
    end else begin
      start_distance[10:6] <= distance_next[10:6];
    end
    if (preset_edge_high) begin
      start_distance[16:11] <= first_distance[16:11];
    end else begin
      start_distance[16:11] <= distance_next[16:11];
    end
    if (preset_edge_high_copy) begin
      start_distance[21:17] <= first_distance[21:17];
    end else begin
      start_distance[21:17] <= distance_next[21:17];
    end
  end

  // Copies of the sign step the window counters, so that the sign bit itself
  // stays within the fanout limit.
  always @(posedge tracker_clock) begin
    if (preset_edge_high_copy) begin
      last_for_shift <= ~first_distance[21];
      last_for_index <= ~first_distance[21];
    end else begin
      last_for_shift <= ~distance_next[21];
      last_for_index <= ~distance_next[21];
    end
  end

  always @(posedge tracker_clock) begin
    if (preset_later) begin
      later_shift[5:0] <= {window_ncs[4:0], 1'b0};
    end else if (last_for_shift) begin
      later_shift[5:0] <= later_shift_next[5:0];
    end
    if (preset_later_copy) begin
      later_shift[10:6] <= window_ncs[9:5];
    end else if (last_for_shift) begin
      later_shift[10:6] <= later_shift_next[10:6];
    end
  end

  always @(posedge tracker_clock) begin
    if (preset_final) begin
      final_window <= ({window_ncs, 1'b0} > TONE_COUNT);
    end else if (last_for_shift) begin
      final_window <= (later_shift_next > TONE_COUNT);
    end
  end

  always @(posedge tracker_clock) begin
    if (preset_count) begin
      window_index <= 10'd0;
    end else if (last_for_index) begin
      window_index <= window_index + 10'd1;
    end
  end

  wire [9:0] center_first = window_end[9:0] - 10'd1;
  wire [9:0] center_next = center_bin - 10'd1;

  always @(posedge tracker_clock) begin
    if (preset_bin) begin
      center_bin[4:0] <= center_first[4:0];
    end else begin
      center_bin[4:0] <= center_next[4:0];
    end
    if (preset_bin_copy) begin
      center_bin[9:5] <= center_first[9:5];
    end else begin
      center_bin[9:5] <= center_next[9:5];
    end
  end

  // tag each center bin with its window
  reg       stage2_last;
  reg       stage2_final;
  reg [9:0] stage2_window;
  reg [9:0] stage2_bin;

  always @(posedge scan_clock) begin
    stage2_last <= center_last;
    stage2_final <= center_final;
    stage2_window <= window_index;
    stage2_bin <= center_bin;
  end

  // qualify the center bin, with the lower bins nearer the input
  wire local_peak = (stage2_center_local > threshold)
                  & (stage2_center_local > stage2_bins[7])
                  & (stage2_center_local > stage2_bins[6])
                  & (stage2_center_local >= stage2_bins[9])
                  & (stage2_center_local >= stage2_bins[10]);

  // Bins within two of a local maximum never exceed 32 times its power, so
  // only distances 3 to 8 are compared.
  wire        early_large = (stage2_center_early[15:11] != 5'd0);
  wire        late_large = (stage2_center_late[15:11] != 5'd0);
  wire [15:0] early_limit = {stage2_center_early[10:0], 5'd0};
  wire [15:0] late_limit = {stage2_center_late[10:0], 5'd0};
  wire [5:0]  early_clear;
  wire [5:0]  late_clear;

  genvar distance;
  generate
    for (distance = 0; distance < 6; distance = distance + 1) begin : g_sidelobe
      assign early_clear[distance] = early_large | (stage2_bins[distance] <= early_limit);
      assign late_clear[distance] = late_large | (stage2_bins[11 + distance] <= late_limit);
    end
  endgenerate

  wire stage2_qualified = local_peak & (&early_clear) & (&late_clear);

  reg        stage3_last;
  reg        stage3_final;
  reg [9:0]  stage3_window;
  reg [9:0]  stage3_bin;
  reg [15:0] stage3_power;

  always @(posedge scan_clock) begin
    stage3_last <= stage2_last;
    stage3_final <= stage2_final;
    stage3_window <= stage2_window;
    stage3_bin <= stage2_bin;
    stage3_power <= stage2_bins[8];
  end

  // one power copy for every four list entries
  wire [GROUPS*16-1:0] stage3_list_power;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_power_copy
      reg [15:0] stage3_power_copy;

      always @(posedge scan_clock) begin
        stage3_power_copy <= stage2_bins[8];
      end

      assign stage3_list_power[group * 16 +: 16] = stage3_power_copy;
    end
  endgenerate

  // keep the strongest peak of the window
  wire best_clock;

  guava_clock_gate u_best_gate (
    .clock       (unit_clock),
    .enable      (window_step),
    .scan_enable (scan_enable),
    .gated_clock (best_clock)
  );

  reg [15:0] best_power;
  reg [9:0]  best_bin;

  // an equal peak later in the scan has the smaller delay
  wire        take = stage3_peak & (~best_valid | (stage3_power >= best_power));
  wire [15:0] chosen_power = take ? stage3_power : best_power;
  wire [9:0]  chosen_bin = take ? stage3_bin : best_bin;

  assign chosen_valid = best_valid | stage3_peak;

  always @(posedge best_clock) begin
    best_power <= chosen_power;
    best_bin <= chosen_bin;
  end

  // the window's last scanned bin is its start bin
  wire [9:0] best_delay = best_bin - stage3_bin;
  wire [9:0] chosen_delay = take ? 10'd0 : best_delay;

  // send one record at the end of each window with a peak
  assign record_load = window_step & stage3_last & chosen_valid & ~list_mode;

  wire record_clock;

  guava_clock_gate u_record_gate (
    .clock       (unit_clock),
    .enable      (record_load),
    .scan_enable (scan_enable),
    .gated_clock (record_clock)
  );

  always @(posedge record_clock) begin
    record_data <= {1'b1, 4'd0, carrier, slot, mirror, stage3_window, chosen_delay, noise_mean, chosen_power};
  end

  // sequence the search and hold the valid flags
  always @(posedge unit_clock) begin
    if (reset) begin
      state <= STATE_IDLE;
      done <= 1'b0;
      dividing <= 1'b0;
      divide_step <= 4'd0;
      reading <= 1'b0;
      tracking <= 1'b0;
      fill_count <= 5'd0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_peak <= 1'b0;
      best_valid <= 1'b0;
      record_valid <= 1'b0;
      peak_count <= 11'd0;
    end else begin
      done <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_THRESHOLD;
          end
        end
        STATE_THRESHOLD: begin
          if (threshold_ready) begin
            state <= STATE_SCAN;
          end
        end
        STATE_SCAN: begin
          if (window_step & stage3_final) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          if (advance) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end
      endcase

      // step the division
      if (begin_search) begin
        dividing <= 1'b1;
        divide_step <= 4'd0;
      end else if (dividing) begin
        divide_step <= divide_step + 4'd1;
        if (divide_step == 4'd10) begin
          dividing <= 1'b0;
        end
      end

      // start the read stream
      if (preset_control) begin
        reading <= threshold_ready;
        tracking <= threshold_ready;
        fill_count <= 5'd0;
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
        stage3_valid <= 1'b0;
        stage3_peak <= 1'b0;
        best_valid <= 1'b0;
      end else if (scan_step) begin
        if (track_step & center_final) begin
          reading <= 1'b0;
          tracking <= 1'b0;
        end
        if (shift_step & ~primed) begin
          fill_count <= fill_count + 5'd1;
        end
        stage1_valid <= reading;
        stage2_valid <= track_step;
        stage3_valid <= stage2_valid;
        stage3_peak <= stage2_valid & stage2_qualified;
        if (stage3_valid) begin
          best_valid <= ~stage3_last & chosen_valid;
        end
      end else if (~scanning) begin
        stage1_valid <= 1'b0;
      end

      // hand over records
      if (record_load) begin
        record_valid <= 1'b1;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end

      // count every qualifying peak
      if (begin_search) begin
        peak_count <= 11'd0;
      end else if (window_step & stage3_peak) begin
        peak_count <= peak_count + 11'd1;
      end
    end
  end

  assign above_count = peak_count;

  // rank the peaks of a neighbor root
  assign list_insert = window_step & stage3_peak & list_mode;

  guava_search_list u_list (
    .clock       (unit_clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .clear       (begin_search & neighbor),
    .limit       (passes * PEAKS),
    .insert      (list_insert),
    .peak_power  (stage3_list_power),
    .peak_bin    (stage3_bin),
    .list_bins   (list_bins),
    .list_length (list_length)
  );

endmodule
