// Amplitude capture

module guava_capture
  import guava_pkg::*;
(
  input  wire                     clock,
  input  wire                     reset,
  input  wire                     scan_enable,
  input  wire                     start,
  input  wire [1:0]               pass,
  input  wire [LIST_DEPTH*10-1:0] list_bins,
  input  wire [3:0]               list_length,
  input  wire [15:0]              rebuild_gain,
  output reg                      done,
  input  wire                     sample_valid,
  input  wire [31:0]              sample_data,
  input  wire [9:0]               sample_bin,
  input  wire [1:0]               sample_antenna,
  output reg  [NPEAK-1:0]         peak_valid,
  output wire [NPEAK*10-1:0]      peak_bin,
  output wire [NPEAK*6-1:0]       peak_delta,
  output wire [NPEAK*4*32-1:0]    peak_amplitude
);

  localparam integer SIDES = 2;
  localparam integer STORE_WORDS = ANTENNAS * NPEAK * SIDES;
  localparam integer CENTERS = ANTENNAS * NPEAK;
  localparam integer ITEMS = 6;
  localparam integer LAST_SAMPLE = ANTENNAS * POINTS - 1;
  localparam integer LAST_PEAK = NPEAK - 1;

  localparam [3:0] STATE_IDLE = 4'd0;
  localparam [3:0] STATE_CAPTURE = 4'd1;
  localparam [3:0] STATE_POWER = 4'd2;
  localparam [3:0] STATE_POWER_DRAIN = 4'd3;
  localparam [3:0] STATE_DIVIDE = 4'd4;
  localparam [3:0] STATE_SEARCH = 4'd5;
  localparam [3:0] STATE_OFFSET = 4'd6;
  localparam [3:0] STATE_ROTATE = 4'd7;
  localparam [3:0] STATE_ROTATE_DRAIN = 4'd8;
  localparam [3:0] STATE_SCALE = 4'd9;
  localparam [3:0] STATE_SCALE_DRAIN = 4'd10;

  // side bins after (k+1) and before (k-1)
  localparam integer SIDE_AFTER = 0;
  localparam integer SIDE_BEFORE = 1;

  // operand B sources
  localparam integer B_SQUARE = 0;
  localparam integer B_GAIN_REAL = 1;
  localparam integer B_GAIN_IMAG = 2;
  localparam integer B_REBUILD = 3;

  localparam [1:0] BASE_ZERO = 2'd0;
  localparam [1:0] BASE_HALF_14 = 2'd1;
  localparam [1:0] BASE_HALF_15 = 2'd2;
  localparam [1:0] BASE_NUMERATOR = 2'd3;

  localparam [1:0] ACTION_AMPLITUDE = 2'd0;
  localparam [1:0] ACTION_AFTER = 2'd1;
  localparam [1:0] ACTION_BEFORE = 2'd2;
  localparam [1:0] ACTION_CENTER = 2'd3;

  reg  [3:0]  state;
  reg  [4:0]  step;
  reg  [1:0]  peak;
  reg  [11:0] sample_count;
  reg  [STORE_WORDS-1:0] input_write;
  reg  [CENTERS-1:0]     center_write;
  reg  [NPEAK-1:0]       center_take_real_low;
  reg  [NPEAK-1:0]       center_take_real_high;
  reg  [NPEAK-1:0]       center_take_imag_low;
  reg  [NPEAK-1:0]       center_take_imag_high;

  wire        multiply_busy;
  wire        accumulator_valid;
  wire [12:0] accumulator_tag;
  wire [35:0] accumulator;
  wire        result_valid;
  wire [12:0] result_tag;
  wire [15:0] result;
  wire [35:0] numerator;
  wire [5:0]  trial;
  wire [5:0]  magnitude;
  wire        negative;
  wire [12:0] threshold;
  wire [15:0] gain_real;
  wire [15:0] gain_imag;

  // unit clock gate
  reg  load_peaks;
  wire unit_enable = reset | start | load_peaks | done | (state != STATE_IDLE);
  wire unit_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // peaks of this pass
  reg [NPEAK-1:0]    start_valid;
  reg [NPEAK*10-1:0] start_bin;
  integer start_peak;

  always @(*) begin
    for (start_peak = 0; start_peak < NPEAK; start_peak = start_peak + 1) begin
      start_valid[start_peak] = ({2'b00, pass} * NPEAK + start_peak) < list_length;
      start_bin[start_peak*10 +: 10] = {10{start_valid[start_peak]}} & list_bins[({2'b00, pass} * NPEAK + start_peak) * 10 +: 10];
    end
  end

  always @(posedge unit_clock) begin
    if (reset) begin
      peak_valid <= {NPEAK{1'b0}};
    end else if (start) begin
      peak_valid <= start_valid;
    end
  end

  // match the IFFT output against the peak bins
  wire [9:0] bin_next = sample_bin + 10'd1;
  wire [9:0] bin_previous = sample_bin - 10'd1;
  wire       capturing = sample_valid & (state == STATE_CAPTURE);

  reg [STORE_WORDS-1:0] input_write_next;
  reg [CENTERS-1:0]     center_write_next;
  reg [NPEAK-1:0]       center_take;
  reg [NPEAK-1:0]       input_take;
  reg [SIDES-1:0]       hit;
  reg                   hit_center;
  reg                   antenna_match;
  integer match_peak;
  integer match_antenna;
  integer match_side;

  always @(*) begin
    input_write_next = {STORE_WORDS{1'b0}};
    center_write_next = {CENTERS{1'b0}};
    for (match_peak = 0; match_peak < NPEAK; match_peak = match_peak + 1) begin
      hit[SIDE_AFTER] = bin_previous == peak_bin[match_peak*10 +: 10];
      hit[SIDE_BEFORE] = bin_next == peak_bin[match_peak*10 +: 10];
      hit_center = sample_bin == peak_bin[match_peak*10 +: 10];
      center_take[match_peak] = capturing & peak_valid[match_peak] & hit_center;
      input_take[match_peak] = capturing & peak_valid[match_peak] & (hit_center | (hit != {SIDES{1'b0}}));
      for (match_antenna = 0; match_antenna < ANTENNAS; match_antenna = match_antenna + 1) begin
        antenna_match = sample_antenna == match_antenna[1:0];
        for (match_side = 0; match_side < SIDES; match_side = match_side + 1) begin
          input_write_next[(match_peak*ANTENNAS+match_antenna)*SIDES+match_side] =
            capturing & peak_valid[match_peak] & hit[match_side] & antenna_match;
        end
        center_write_next[match_peak*ANTENNAS+match_antenna] = center_take[match_peak] & antenna_match;
      end
    end
  end

  // The center bin goes straight into the amplitude registers, which the
  // corrections later overwrite in place. Each byte has its own select copy.
  always @(posedge unit_clock) begin
    if (reset) begin
      input_write <= {STORE_WORDS{1'b0}};
      center_write <= {CENTERS{1'b0}};
      center_take_real_low <= {NPEAK{1'b0}};
      center_take_real_high <= {NPEAK{1'b0}};
      center_take_imag_low <= {NPEAK{1'b0}};
      center_take_imag_high <= {NPEAK{1'b0}};
    end else begin
      input_write <= input_write_next;
      center_write <= center_write_next;
      center_take_real_low <= center_take;
      center_take_real_high <= center_take;
      center_take_imag_low <= center_take;
      center_take_imag_high <= center_take;
    end
  end

  // hold the sample, one copy for each peak
  wire [NPEAK*32-1:0] input_data;

  genvar hold_peak;
  generate
    for (hold_peak = 0; hold_peak < NPEAK; hold_peak = hold_peak + 1) begin : hold
      wire   hold_clock;
      reg [31:0] data;

      guava_clock_gate u_gate (
        .clock       (clock),
        .enable      (input_take[hold_peak]),
        .scan_enable (scan_enable),
        .gated_clock (hold_clock)
      );

      always @(posedge hold_clock) begin
        data <= sample_data;
      end

      assign input_data[hold_peak*32 +: 32] = data;
    end
  endgenerate

  // store the side bins of every peak and antenna
  wire [STORE_WORDS*32-1:0] stored;

  genvar store_index;
  generate
    for (store_index = 0; store_index < STORE_WORDS; store_index = store_index + 1) begin : store
      wire       store_clock;
      reg [31:0] word;

      guava_clock_gate u_gate (
        .clock       (clock),
        .enable      (input_write[store_index]),
        .scan_enable (scan_enable),
        .gated_clock (store_clock)
      );

      always @(posedge store_clock) begin
        word <= input_data[(store_index/(ANTENNAS*SIDES))*32 +: 32];
      end

      assign stored[store_index*32 +: 32] = word;
    end
  endgenerate

  // sequence the estimate and the corrections
  wire drained;
  reg  stage0_valid;

  always @(posedge unit_clock) begin
    if (reset) begin
      state <= STATE_IDLE;
      step <= 5'd0;
      peak <= 2'd0;
      sample_count <= 12'd0;
      done <= 1'b0;
    end else if (start) begin
      state <= STATE_CAPTURE;
      step <= 5'd0;
      peak <= 2'd0;
      sample_count <= 12'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_CAPTURE: begin
          if (sample_valid) begin
            sample_count <= sample_count + 12'd1;
            if (sample_count == LAST_SAMPLE[11:0]) begin
              state <= STATE_POWER;
            end
          end
        end
        STATE_POWER: begin
          step <= step + 5'd1;
          if (step == 5'd24) begin
            state <= STATE_POWER_DRAIN;
            step <= 5'd0;
          end
        end
        STATE_POWER_DRAIN: begin
          if (drained) begin
            state <= STATE_DIVIDE;
          end
        end
        STATE_DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd12) begin
            state <= STATE_SEARCH;
            step <= 5'd0;
          end
        end
        STATE_SEARCH: begin
          step <= step + 5'd1;
          if (step == 5'd5) begin
            state <= STATE_OFFSET;
            step <= 5'd0;
          end
        end
        STATE_OFFSET: begin
          state <= STATE_ROTATE;
        end
        STATE_ROTATE: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            state <= STATE_ROTATE_DRAIN;
            step <= 5'd0;
          end
        end
        STATE_ROTATE_DRAIN: begin
          if (drained) begin
            state <= STATE_SCALE;
          end
        end
        STATE_SCALE: begin
          step <= step + 5'd1;
          if (step == 5'd7) begin
            state <= STATE_SCALE_DRAIN;
            step <= 5'd0;
          end
        end
        STATE_SCALE_DRAIN: begin
          if (drained) begin
            if (peak == LAST_PEAK[1:0]) begin
              state <= STATE_IDLE;
              done <= 1'b1;
            end else begin
              state <= STATE_POWER;
              peak <= peak + 2'd1;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // resolve the offset code and the bin step of the current peak
  reg        peak_is_valid;
  integer    current_peak;

  always @(*) begin
    peak_is_valid = 1'b0;
    for (current_peak = 0; current_peak < NPEAK; current_peak = current_peak + 1) begin
      if (peak == current_peak[1:0]) begin
        peak_is_valid = peak_valid[current_peak];
      end
    end
  end

  wire [5:0] signed_magnitude = negative ? (6'd0 - magnitude) : magnitude;
  wire [5:0] code = peak_is_valid ? signed_magnitude : 6'd0;
  wire       bin_step = peak_is_valid & ~negative & magnitude[5];
  wire       offset_write = state == STATE_OFFSET;

  reg [5:0] offset_code;
  reg       offset_step;

  always @(posedge unit_clock) begin
    if (offset_write) begin
      offset_code <= code;
      offset_step <= bin_step;
    end
  end

  // The peak outputs load one cycle after start, which nothing reads before
  // done, so that start itself drives few loads.
  always @(posedge unit_clock) begin
    if (reset) begin
      load_peaks <= 1'b0;
    end else begin
      load_peaks <= start;
    end
  end

  // peak outputs, loaded after start and at the offset
  genvar output_peak;
  generate
    for (output_peak = 0; output_peak < NPEAK; output_peak = output_peak + 1) begin : result_peak
      wire      peak_clock;
      reg       load;
      reg       load_bin;
      reg [9:0] bin;
      reg [5:0] delta;

      // keep two copies of the load flag for each peak
      always @(posedge unit_clock) begin
        if (reset) begin
          load <= 1'b0;
          load_bin <= 1'b0;
        end else begin
          load <= start;
          load_bin <= start;
        end
      end

      guava_clock_gate u_gate (
        .clock       (clock),
        .enable      (load | (offset_write & (peak == output_peak))),
        .scan_enable (scan_enable),
        .gated_clock (peak_clock)
      );

      always @(posedge peak_clock) begin
        if (load_bin) begin
          bin <= start_bin[output_peak*10 +: 10];
        end else begin
          bin <= bin + {9'd0, bin_step};
        end
      end

      always @(posedge peak_clock) begin
        if (load) begin
          delta <= 6'd0;
        end else begin
          delta <= code;
        end
      end

      assign peak_bin[output_peak*10 +: 10] = bin;
      assign peak_delta[output_peak*6 +: 6] = delta;
    end
  endgenerate

  // amplitude registers, loaded with the center bin and then by the multiplier
  wire [NPEAK*4*32-1:0] amplitude;
  wire [NPEAK*32-1:0]   amplitude_source;

  genvar source_peak;
  generate
    for (source_peak = 0; source_peak < NPEAK; source_peak = source_peak + 1) begin : result_source
      assign amplitude_source[source_peak*32 +: 8] =
        center_take_real_low[source_peak] ? input_data[source_peak*32 +: 8] : result[7:0];
      assign amplitude_source[source_peak*32+8 +: 8] =
        center_take_real_high[source_peak] ? input_data[source_peak*32+8 +: 8] : result[15:8];
      assign amplitude_source[source_peak*32+16 +: 8] =
        center_take_imag_low[source_peak] ? input_data[source_peak*32+16 +: 8] : result[7:0];
      assign amplitude_source[source_peak*32+24 +: 8] =
        center_take_imag_high[source_peak] ? input_data[source_peak*32+24 +: 8] : result[15:8];
    end
  endgenerate

  genvar amplitude_index;
  generate
    for (amplitude_index = 0; amplitude_index < NPEAK * ANTENNAS * 2; amplitude_index = amplitude_index + 1) begin : result_amplitude
      wire       amplitude_clock;
      reg [15:0] value;
      wire       selected = (result_valid & (result_tag[12:8] == amplitude_index)) | center_write[amplitude_index/2];

      guava_clock_gate u_gate (
        .clock       (clock),
        .enable      (selected),
        .scan_enable (scan_enable),
        .gated_clock (amplitude_clock)
      );

      always @(posedge amplitude_clock) begin
        value <= amplitude_source[(amplitude_index/(ANTENNAS*2))*32+(amplitude_index%2)*16 +: 16];
      end

      assign amplitude[amplitude_index*16 +: 16] = value;
    end
  endgenerate

  assign peak_amplitude = amplitude;

  // issue one product each cycle
  reg        issue_valid;
  reg [2:0]  issue_item;
  reg [1:0]  issue_antenna;
  reg        issue_component;
  reg [3:0]  issue_b;
  reg        issue_first;
  reg        issue_last;
  reg        issue_subtract;
  reg [1:0]  issue_base;
  reg        issue_shift;
  reg [1:0]  issue_action;
  reg [2:0]  power_index;

  always @(*) begin
    issue_valid = 1'b0;
    issue_item = 3'd0;
    issue_antenna = 2'd0;
    issue_component = 1'b0;
    issue_b = 4'd0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_subtract = 1'b0;
    issue_base = BASE_ZERO;
    issue_shift = 1'b0;
    issue_action = ACTION_AMPLITUDE;
    power_index = step[4] ? (step[2:0] - 3'd1) : step[2:0];
    case (state)
      STATE_POWER: begin
        // Leave slot 16 empty, so that the side choice of the before group
        // reaches the numerator before the center group starts from it.
        issue_valid = step != 5'd16;
        issue_item = step[4] ? {2'b10, power_index[0]} : {1'b0, step[3], power_index[0]};
        issue_antenna = power_index[2:1];
        issue_b[B_SQUARE] = 1'b1;
        issue_first = power_index == 3'd0;
        issue_last = power_index == 3'd7;
        issue_base = step[4] ? BASE_NUMERATOR : BASE_ZERO;
        issue_action = step[4] ? ACTION_CENTER : (step[3] ? ACTION_BEFORE : ACTION_AFTER);
      end
      STATE_ROTATE: begin
        issue_valid = 1'b1;
        issue_item = {~offset_step, 1'b0, step[0]};
        issue_antenna = step[3:2];
        issue_component = step[1];
        issue_b[B_GAIN_REAL] = ~(step[1] ^ step[0]);
        issue_b[B_GAIN_IMAG] = step[1] ^ step[0];
        issue_first = ~step[0];
        issue_last = step[0];
        issue_subtract = (step[1] ^ step[0]) & (step[1] ^ ~offset_code[5]);
        issue_base = BASE_HALF_14;
      end
      STATE_SCALE: begin
        issue_valid = 1'b1;
        issue_item = {2'b10, step[0]};
        issue_antenna = step[2:1];
        issue_component = step[0];
        issue_b[B_REBUILD] = 1'b1;
        issue_first = 1'b1;
        issue_last = 1'b1;
        issue_base = BASE_HALF_15;
        issue_shift = 1'b1;
      end
      default: begin
        issue_valid = 1'b0;
      end
    endcase
  end

  // operand selects, one-hot so that no select register drives a wide mux
  reg [NPEAK-1:0] stage0_peak_hot;
  reg [NPEAK-1:0] stage0_peak_hot_high;
  reg [3:0]       stage0_antenna_hot;
  reg [ITEMS-1:0] stage0_item_hot;
  reg [3:0]       stage0_b_hot;
  reg [12:0]      stage0_tag;
  integer select_index;

  always @(posedge unit_clock) begin
    if (reset) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= issue_valid & ~start;
    end
  end

  always @(posedge unit_clock) begin
    for (select_index = 0; select_index < NPEAK; select_index = select_index + 1) begin
      stage0_peak_hot[select_index] <= issue_valid & (peak == select_index[1:0]) & peak_valid[select_index];
      stage0_peak_hot_high[select_index] <= issue_valid & (peak == select_index[1:0]) & peak_valid[select_index];
    end
    for (select_index = 0; select_index < 4; select_index = select_index + 1) begin
      stage0_antenna_hot[select_index] <= issue_antenna == select_index[1:0];
    end
    for (select_index = 0; select_index < ITEMS; select_index = select_index + 1) begin
      stage0_item_hot[select_index] <= issue_item == select_index[2:0];
    end
    stage0_b_hot <= issue_b;
    stage0_tag <= {peak, issue_antenna, issue_component, issue_action, issue_shift, issue_base, issue_subtract, issue_last, issue_first};
  end

  // select operand A
  // The products of the one-hot selects stay gates of their own: folded into
  // the mux, they left stage0_antenna_hot[1] driving 70 pins (R39).
  (* keep *) reg [ANTENNAS*ITEMS-1:0] item_select;
  reg [15:0]               lane;
  reg [15:0]               operand_a;
  reg [15:0]               item_value;
  integer mux_peak;
  integer mux_antenna;
  integer mux_item;

  always @(*) begin
    for (mux_antenna = 0; mux_antenna < ANTENNAS; mux_antenna = mux_antenna + 1) begin
      for (mux_item = 0; mux_item < ITEMS; mux_item = mux_item + 1) begin
        item_select[mux_antenna*ITEMS+mux_item] = stage0_antenna_hot[mux_antenna] & stage0_item_hot[mux_item];
      end
    end
    operand_a = 16'd0;
    for (mux_peak = 0; mux_peak < NPEAK; mux_peak = mux_peak + 1) begin
      lane = 16'd0;
      for (mux_antenna = 0; mux_antenna < ANTENNAS; mux_antenna = mux_antenna + 1) begin
        for (mux_item = 0; mux_item < ITEMS; mux_item = mux_item + 1) begin
          if (mux_item < 2 * SIDES) begin
            item_value = stored[((mux_peak*ANTENNAS+mux_antenna)*SIDES+mux_item/2)*32+(mux_item%2)*16 +: 16];
          end else begin
            item_value = amplitude[((mux_peak*ANTENNAS+mux_antenna)*2+mux_item%2)*16 +: 16];
          end
          lane = lane | ({16{item_select[mux_antenna*ITEMS+mux_item]}} & item_value);
        end
      end
      // a copy of the peak select for each byte: one drove 26 pins in R40
      operand_a = operand_a | {{8{stage0_peak_hot_high[mux_peak]}} & lane[15:8], {8{stage0_peak_hot[mux_peak]}} & lane[7:0]};
    end
  end

  // select operand B
  wire [16:0] operand_b = ({17{stage0_b_hot[B_SQUARE]}} & {operand_a[15], operand_a})
                        | ({17{stage0_b_hot[B_GAIN_REAL]}} & {gain_real[15], gain_real})
                        | ({17{stage0_b_hot[B_GAIN_IMAG]}} & {gain_imag[15], gain_imag})
                        | ({17{stage0_b_hot[B_REBUILD]}} & {1'b0, rebuild_gain});

  guava_capture_multiply u_multiply (
    .clock             (clock),
    .control_clock     (unit_clock),
    .reset             (reset),
    .flush             (start),
    .scan_enable       (scan_enable),
    .issue_valid       (stage0_valid),
    .issue_tag         (stage0_tag),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .numerator         (numerator),
    .busy              (multiply_busy),
    .accumulator_valid (accumulator_valid),
    .accumulator_tag   (accumulator_tag),
    .accumulator       (accumulator),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result            (result)
  );

  assign drained = ~stage0_valid & ~multiply_busy;

  guava_capture_estimate u_estimate (
    .clock             (clock),
    .scan_enable       (scan_enable),
    .accumulator_valid (accumulator_valid),
    .accumulator_tag   (accumulator_tag),
    .accumulator       (accumulator),
    .divide            (state == STATE_DIVIDE),
    .search            (state == STATE_SEARCH),
    .search_position   (3'd5 - step[2:0]),
    .threshold         (threshold),
    .numerator         (numerator),
    .trial             (trial),
    .magnitude         (magnitude),
    .negative          (negative)
  );

  // A negative offset takes the conjugate gain, by the subtract flag above.
  guava_capture_table u_table (
    .index     ((state == STATE_SEARCH) ? trial : magnitude),
    .threshold (threshold),
    .gain_real (gain_real),
    .gain_imag (gain_imag)
  );

endmodule
