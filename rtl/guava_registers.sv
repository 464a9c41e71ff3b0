// Control and status registers

module guava_registers (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_enable,

  input  wire         access_request,
  input  wire         access_write,
  input  wire [15:0]  access_address,
  input  wire [31:0]  access_write_data,
  output reg          access_done,
  output reg  [31:0]  access_read_data,
  output reg          access_error,
  output reg          irq,

  output reg  [3:0]   carrier,
  output reg  [1:0]   neighbor_enable,
  output reg  [9:0]   ncs,
  output reg  [15:0]  threshold_own,
  output reg  [15:0]  threshold_neighbor,
  output reg  [2:0]   pass_limit,
  output reg  [9:0]   ifft_shift,
  output reg  [4:0]   power_shift,
  output reg  [15:0]  rebuild_gain,

  input  wire         occasion_ready,
  input  wire         packet_error,
  output wire         start_pending,
  output wire [2:0]   slot_loaded,
  input  wire         occasion_start,
  input  wire         occasion_done,
  input  wire [2:0]   slot_in_use,
  input  wire [2:0]   slot_done,
  input  wire         engine_busy,
  input  wire [15:0]  noise_mean,
  input  wire [10:0]  above_count,
  input  wire [15:0]  cancel_cycles,
  input  wire [1:0]   neighbor_left,
  input  wire [1:0]   neighbor_left_last,

  output reg          bank_request,
  output reg  [1:0]   bank_select,
  output reg  [1:0]   bank_lane_select,
  output reg  [1:0]   bank_antenna,
  output reg          bank_write,
  output reg  [7:0]   bank_address,
  output wire [127:0] bank_write_data,
  input  wire         bank_grant,
  input  wire         bank_read_valid,
  input  wire [127:0] bank_read_data
);

  localparam [31:0] ID_VALUE = 32'h4750_0001;

  // reset values of the per-occasion registers
  localparam [3:0]  CARRIER_RESET = 4'd0;
  localparam [1:0]  NEIGHBOR_ENABLE_RESET = 2'b00;
  localparam [9:0]  NCS_RESET = 10'd13;
  localparam [15:0] THRESHOLD_OWN_RESET = 16'h0600;
  localparam [15:0] THRESHOLD_NEIGHBOR_RESET = 16'h1000;
  localparam [2:0]  PASS_LIMIT_RESET = 3'd2;
  localparam [9:0]  IFFT_SHIFT_RESET = 10'h3ff;
  localparam [4:0]  POWER_SHIFT_RESET = 5'd8;
  localparam [15:0] REBUILD_GAIN_RESET = 16'd39993;

  localparam [1:0] BANK_RESIDUAL = 2'd0;
  localparam [1:0] BANK_ROOTS = 2'd1;
  localparam [1:0] BANK_PROFILE = 2'd2;

  localparam [9:0] LAST_TONE = 10'd838;
  localparam [7:0] LAST_ROOT_WORD = 8'd251;
  localparam [6:0] LAST_ROOT_INDEX = 7'd83;

  // register selects, one-hot
  localparam integer SELECT_ID = 0;
  localparam integer SELECT_CONTROL = 1;
  localparam integer SELECT_STATUS = 2;
  localparam integer SELECT_IRQ_STATUS = 3;
  localparam integer SELECT_IRQ_ENABLE = 4;
  localparam integer SELECT_NOISE_MEAN = 5;
  localparam integer SELECT_ABOVE_COUNT = 6;
  localparam integer SELECT_CANCEL_CYCLES = 7;
  localparam integer SELECT_CARRIER = 8;
  localparam integer SELECT_NEIGHBOR_ENABLE = 9;
  localparam integer SELECT_NCS = 10;
  localparam integer SELECT_THRESHOLD_OWN = 11;
  localparam integer SELECT_THRESHOLD_NEIGHBOR = 12;
  localparam integer SELECT_PASS_LIMIT = 13;
  localparam integer SELECT_IFFT_SHIFT = 14;
  localparam integer SELECT_POWER_SHIFT = 15;
  localparam integer SELECT_REBUILD_GAIN = 16;
  localparam integer SELECT_STAGE0 = 17;
  localparam integer SELECTS = 21;

  // access states
  reg access_decode;
  reg access_perform;
  reg access_bank;
  reg access_read;

  // captured request
  reg        request_write;
  reg [15:0] request_address;
  reg [31:0] request_data;

  // decoded request
  // one copy of the decoded selects for each of the read word's low two
  // bytes, where a 16-bit register's select would drive 16 gates or more,
  // and one for its upper half
  reg [SELECTS-1:0] selected;
  reg [SELECTS-1:0] selected_middle;
  reg [SELECTS-1:0] selected_upper;
  reg [3:0]         selected_stage_high;
  reg               perform_plain;
  reg               perform_write;
  reg               perform_bank;

  // result selects, one copy for each byte
  reg [3:0]         read_enable_copy;
  reg [3:0]         reading_copy;

  // working copies of the per-occasion registers
  wire [3:0]  carrier_value;
  wire [1:0]  neighbor_enable_value;
  wire [9:0]  ncs_value;
  wire [15:0] threshold_own_value;
  wire [15:0] threshold_neighbor_value;
  wire [2:0]  pass_limit_value;
  wire [9:0]  ifft_shift_value;
  wire [4:0]  power_shift_value;
  wire [15:0] rebuild_gain_value;
  wire [31:0] stage_read_data;

  // control and status
  reg       start;
  reg [1:0] irq_status;
  reg [1:0] irq_enable;
  reg [2:0] loaded;

  // Window lane selects are one-hot, with a copy for each byte, to keep each flop at 8 loads.
  reg [3:0] window_lane_copy [0:3];
  reg [3:0] profile_lane_copy [0:1];
  reg       commit_last;
  reg [1:0] commit_slot;

  assign start_pending = start;
  assign slot_loaded = loaded;

  // decode the register page
  wire [5:0] offset = request_address[5:0];
  wire page_registers = (request_address[15:6] == 10'd0);
  wire group_status = page_registers & (offset[5:4] == 2'd0);
  wire group_settings = page_registers & (offset[5:4] == 2'd1);
  wire group_roots = page_registers & (offset[5:4] == 2'd2);
  wire [8:0] low_hit = 9'd1 << offset[3:0];

  wire [SELECTS-1:0] hit = {
    {4{group_roots}} & low_hit[3:0],
    {9{group_settings}} & low_hit[8:0],
    {8{group_status}} & low_hit[7:0]
  };
  wire hit_commit = group_roots & low_hit[4];
  wire hit_neighbor_left = group_status & low_hit[8];
  wire hit_read_only = hit[SELECT_ID] | hit[SELECT_STATUS] | hit[SELECT_NOISE_MEAN] | hit[SELECT_ABOVE_COUNT] |
                       hit[SELECT_CANCEL_CYCLES] | hit_neighbor_left;
  wire hit_writable = |hit & ~hit_read_only;

  // decode the windows
  wire window_residual = (request_address[15:12] == 4'h4);
  wire window_roots = (request_address[15:10] == 6'b010100);
  wire window_profile = (request_address[15:10] == 6'b011000);
  wire window_any = window_residual | window_roots | window_profile;
  wire window_range = window_residual ? (request_address[9:0] <= LAST_TONE) :
                      window_roots ? (request_address[9:2] <= LAST_ROOT_WORD) : 1'b1;

  // check values and commits
  wire [1:0] commit_slot_field = request_data[9:8];
  wire [6:0] commit_index = request_data[6:0];
  reg        commit_blocked;

  always @(*) begin
    case (commit_slot_field)
      2'd0: commit_blocked = loaded[0] | slot_in_use[0];
      2'd1: commit_blocked = loaded[1] | slot_in_use[1];
      2'd2: commit_blocked = loaded[2] | slot_in_use[2];
      default: commit_blocked = 1'b1;
    endcase
  end

  wire commit_valid = ~commit_blocked & (commit_index <= LAST_ROOT_INDEX);
  wire [7:0] root_slot_base = commit_slot_field[1] ? 8'd168 : (commit_slot_field[0] ? 8'd84 : 8'd0);
  wire [7:0] root_word_address = root_slot_base + {1'b0, commit_index};
  wire carrier_valid = (request_data[3:0] <= 4'd11);
  wire pass_limit_valid = (request_data[2:0] != 3'd0) & (request_data[2:0] <= 3'd4);
  wire value_valid = ~(hit[SELECT_CARRIER] & ~carrier_valid) & ~(hit[SELECT_PASS_LIMIT] & ~pass_limit_valid);

  // classify the access
  wire plain_read = ~request_write & (hit_read_only | hit_writable);
  wire plain_write = request_write & hit_writable & value_valid;
  wire window_read = ~request_write & window_any & window_range & ~engine_busy;
  wire commit_write = request_write & hit_commit & commit_valid;

  // read multiplexer
  // NEIGHBOR_LEFT has no decoded select. Its hit comes from the request address,
  // which holds still from the request to the result.
  wire [31:0] status_word = {21'd0, slot_in_use, 1'b0, loaded, 1'b0, start, occasion_ready, engine_busy};
  // Each select drives the low half of the word, and its copy the high half,
  // to keep each register's loads within limits.
  wire [31:0] read_id = ID_VALUE;
  wire [31:0] read_control = {31'd0, start};
  wire [31:0] read_status = status_word;
  wire [31:0] read_irq_status = {30'd0, irq_status};
  wire [31:0] read_irq_enable = {30'd0, irq_enable};
  wire [31:0] read_noise_mean = {16'd0, noise_mean};
  wire [31:0] read_above_count = {21'd0, above_count};
  wire [31:0] read_cancel_cycles = {16'd0, cancel_cycles};
  wire [31:0] read_carrier = {28'd0, carrier_value};
  wire [31:0] read_neighbor_enable = {30'd0, neighbor_enable_value};
  wire [31:0] read_ncs = {22'd0, ncs_value};
  wire [31:0] read_threshold_own = {16'd0, threshold_own_value};
  wire [31:0] read_threshold_neighbor = {16'd0, threshold_neighbor_value};
  wire [31:0] read_pass_limit = {29'd0, pass_limit_value};
  wire [31:0] read_ifft_shift = {22'd0, ifft_shift_value};
  wire [31:0] read_power_shift = {27'd0, power_shift_value};
  wire [31:0] read_rebuild_gain = {16'd0, rebuild_gain_value};
  wire [3:0]  read_neighbor_left = {neighbor_left, neighbor_left_last};
  wire [31:0] plain_read_data;

  assign plain_read_data[7:0] =
      ({8{selected[SELECT_ID]}} & read_id[7:0]) |
      ({8{selected[SELECT_CONTROL]}} & read_control[7:0]) |
      ({8{selected[SELECT_STATUS]}} & read_status[7:0]) |
      ({8{selected[SELECT_IRQ_STATUS]}} & read_irq_status[7:0]) |
      ({8{selected[SELECT_IRQ_ENABLE]}} & read_irq_enable[7:0]) |
      ({8{selected[SELECT_NOISE_MEAN]}} & read_noise_mean[7:0]) |
      ({8{selected[SELECT_ABOVE_COUNT]}} & read_above_count[7:0]) |
      ({8{selected[SELECT_CANCEL_CYCLES]}} & read_cancel_cycles[7:0]) |
      ({8{selected[SELECT_CARRIER]}} & read_carrier[7:0]) |
      ({8{selected[SELECT_NEIGHBOR_ENABLE]}} & read_neighbor_enable[7:0]) |
      ({8{selected[SELECT_NCS]}} & read_ncs[7:0]) |
      ({8{selected[SELECT_THRESHOLD_OWN]}} & read_threshold_own[7:0]) |
      ({8{selected[SELECT_THRESHOLD_NEIGHBOR]}} & read_threshold_neighbor[7:0]) |
      ({8{selected[SELECT_PASS_LIMIT]}} & read_pass_limit[7:0]) |
      ({8{selected[SELECT_IFFT_SHIFT]}} & read_ifft_shift[7:0]) |
      ({8{selected[SELECT_POWER_SHIFT]}} & read_power_shift[7:0]) |
      ({8{selected[SELECT_REBUILD_GAIN]}} & read_rebuild_gain[7:0]) |
      {4'd0, {4{hit_neighbor_left}} & read_neighbor_left} |
      stage_read_data[7:0];

  assign plain_read_data[15:8] =
      ({8{selected_middle[SELECT_ID]}} & read_id[15:8]) |
      ({8{selected_middle[SELECT_CONTROL]}} & read_control[15:8]) |
      ({8{selected_middle[SELECT_STATUS]}} & read_status[15:8]) |
      ({8{selected_middle[SELECT_IRQ_STATUS]}} & read_irq_status[15:8]) |
      ({8{selected_middle[SELECT_IRQ_ENABLE]}} & read_irq_enable[15:8]) |
      ({8{selected_middle[SELECT_NOISE_MEAN]}} & read_noise_mean[15:8]) |
      ({8{selected_middle[SELECT_ABOVE_COUNT]}} & read_above_count[15:8]) |
      ({8{selected_middle[SELECT_CANCEL_CYCLES]}} & read_cancel_cycles[15:8]) |
      ({8{selected_middle[SELECT_CARRIER]}} & read_carrier[15:8]) |
      ({8{selected_middle[SELECT_NEIGHBOR_ENABLE]}} & read_neighbor_enable[15:8]) |
      ({8{selected_middle[SELECT_NCS]}} & read_ncs[15:8]) |
      ({8{selected_middle[SELECT_THRESHOLD_OWN]}} & read_threshold_own[15:8]) |
      ({8{selected_middle[SELECT_THRESHOLD_NEIGHBOR]}} & read_threshold_neighbor[15:8]) |
      ({8{selected_middle[SELECT_PASS_LIMIT]}} & read_pass_limit[15:8]) |
      ({8{selected_middle[SELECT_IFFT_SHIFT]}} & read_ifft_shift[15:8]) |
      ({8{selected_middle[SELECT_POWER_SHIFT]}} & read_power_shift[15:8]) |
      ({8{selected_middle[SELECT_REBUILD_GAIN]}} & read_rebuild_gain[15:8]) |
      stage_read_data[15:8];

  assign plain_read_data[31:16] =
      ({16{selected_upper[SELECT_ID]}} & read_id[31:16]) |
      ({16{selected_upper[SELECT_CONTROL]}} & read_control[31:16]) |
      ({16{selected_upper[SELECT_STATUS]}} & read_status[31:16]) |
      ({16{selected_upper[SELECT_IRQ_STATUS]}} & read_irq_status[31:16]) |
      ({16{selected_upper[SELECT_IRQ_ENABLE]}} & read_irq_enable[31:16]) |
      ({16{selected_upper[SELECT_NOISE_MEAN]}} & read_noise_mean[31:16]) |
      ({16{selected_upper[SELECT_ABOVE_COUNT]}} & read_above_count[31:16]) |
      ({16{selected_upper[SELECT_CANCEL_CYCLES]}} & read_cancel_cycles[31:16]) |
      ({16{selected_upper[SELECT_CARRIER]}} & read_carrier[31:16]) |
      ({16{selected_upper[SELECT_NEIGHBOR_ENABLE]}} & read_neighbor_enable[31:16]) |
      ({16{selected_upper[SELECT_NCS]}} & read_ncs[31:16]) |
      ({16{selected_upper[SELECT_THRESHOLD_OWN]}} & read_threshold_own[31:16]) |
      ({16{selected_upper[SELECT_THRESHOLD_NEIGHBOR]}} & read_threshold_neighbor[31:16]) |
      ({16{selected_upper[SELECT_PASS_LIMIT]}} & read_pass_limit[31:16]) |
      ({16{selected_upper[SELECT_IFFT_SHIFT]}} & read_ifft_shift[31:16]) |
      ({16{selected_upper[SELECT_POWER_SHIFT]}} & read_power_shift[31:16]) |
      ({16{selected_upper[SELECT_REBUILD_GAIN]}} & read_rebuild_gain[31:16]) |
      stage_read_data[31:16];

  // pick the lane of a window read
  wire [7:0] window_byte [0:3];
  wire [7:0] profile_byte [0:1];

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_window_byte
      assign window_byte[byte_index] =
          ({8{window_lane_copy[byte_index][0]}} & bank_read_data[byte_index*8 +: 8]) |
          ({8{window_lane_copy[byte_index][1]}} & bank_read_data[32 + byte_index*8 +: 8]) |
          ({8{window_lane_copy[byte_index][2]}} & bank_read_data[64 + byte_index*8 +: 8]) |
          ({8{window_lane_copy[byte_index][3]}} & bank_read_data[96 + byte_index*8 +: 8]);
    end
    for (byte_index = 0; byte_index < 2; byte_index = byte_index + 1) begin : g_profile_byte
      assign profile_byte[byte_index] =
          ({8{profile_lane_copy[byte_index][0]}} & bank_read_data[byte_index*8 +: 8]) |
          ({8{profile_lane_copy[byte_index][1]}} & bank_read_data[16 + byte_index*8 +: 8]) |
          ({8{profile_lane_copy[byte_index][2]}} & bank_read_data[32 + byte_index*8 +: 8]) |
          ({8{profile_lane_copy[byte_index][3]}} & bank_read_data[48 + byte_index*8 +: 8]);
    end
  endgenerate

  wire [31:0] bank_read_word = {window_byte[3], window_byte[2], window_byte[1] | profile_byte[1],
                                window_byte[0] | profile_byte[0]};

  // completion of an access
  wire write_strobe = access_perform & perform_write;
  wire perform_finish = access_perform & ~perform_bank;
  wire bank_finish = access_bank & bank_grant & bank_write;
  wire read_finish = access_read & bank_read_valid;
  wire finish = perform_finish | bank_finish | read_finish;
  wire read_next = (access_bank & bank_grant & ~bank_write) | (access_read & ~bank_read_valid);

  // clock gates
  wire irq_value = |(irq_status & irq_enable);
  wire unit_enable = reset | access_request | access_decode | access_perform | access_bank | access_read |
                     access_done | occasion_start | occasion_done | packet_error | (|slot_done) | (irq ^ irq_value);
  wire unit_clock;
  wire request_clock;
  wire decode_clock;
  wire shadow_clock;
  wire result_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  guava_clock_gate u_request_gate (
    .clock       (clock),
    .enable      (access_request),
    .scan_enable (scan_enable),
    .gated_clock (request_clock)
  );

  guava_clock_gate u_decode_gate (
    .clock       (clock),
    .enable      (access_decode),
    .scan_enable (scan_enable),
    .gated_clock (decode_clock)
  );

  guava_clock_gate u_shadow_gate (
    .clock       (clock),
    .enable      (reset | occasion_start),
    .scan_enable (scan_enable),
    .gated_clock (shadow_clock)
  );

  guava_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (finish),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  // The bridge holds address, flag and data from the cfg_clk domain, stable from before the request.
  always @(posedge request_clock) begin
    request_write <= access_write;
    request_address <= access_address;
    request_data <= access_write_data;
  end

  // register the decoded request and the bank command
  wire [1:0] window_lane = window_profile ? request_address[9:8] : request_address[1:0];
  wire [3:0] window_lane_hot = 4'd1 << window_lane;

  always @(posedge decode_clock) begin
    selected <= hit & {SELECTS{plain_read | plain_write}};
    selected_middle <= hit & {SELECTS{plain_read | plain_write}};
    selected_upper <= hit & {SELECTS{plain_read | plain_write}};
    selected_stage_high <= hit[SELECT_STAGE0 +: 4] & {4{plain_read}};
    perform_plain <= plain_read | plain_write;
    perform_write <= plain_write;
    perform_bank <= window_read | commit_write;
    read_enable_copy <= {4{plain_read}};

    bank_write <= request_write;
    bank_antenna <= window_residual ? request_address[11:10] : 2'd0;
    if (window_residual) begin
      bank_select <= BANK_RESIDUAL;
      bank_lane_select <= BANK_RESIDUAL;
      bank_address <= request_address[9:2];
    end else if (window_roots) begin
      bank_select <= BANK_ROOTS;
      bank_lane_select <= BANK_ROOTS;
      bank_address <= request_address[9:2];
    end else if (window_profile) begin
      bank_select <= BANK_PROFILE;
      bank_lane_select <= BANK_PROFILE;
      bank_address <= request_address[7:0];
    end else begin
      bank_select <= BANK_ROOTS;
      bank_lane_select <= BANK_ROOTS;
      bank_address <= root_word_address;
    end
    window_lane_copy[0] <= window_profile ? 4'd0 : window_lane_hot;
    window_lane_copy[1] <= window_profile ? 4'd0 : window_lane_hot;
    window_lane_copy[2] <= window_profile ? 4'd0 : window_lane_hot;
    window_lane_copy[3] <= window_profile ? 4'd0 : window_lane_hot;
    profile_lane_copy[0] <= window_profile ? window_lane_hot : 4'd0;
    profile_lane_copy[1] <= window_profile ? window_lane_hot : 4'd0;
    commit_last <= (commit_index == LAST_ROOT_INDEX);
    commit_slot <= commit_slot_field;
  end

  // access sequence
  always @(posedge unit_clock) begin
    if (reset) begin
      access_decode <= 1'b0;
      access_perform <= 1'b0;
      access_bank <= 1'b0;
      access_read <= 1'b0;
      reading_copy <= 4'd0;
      access_done <= 1'b0;
      access_error <= 1'b0;
      bank_request <= 1'b0;
    end else begin
      access_decode <= access_request;
      access_perform <= access_decode;
      access_bank <= (access_perform & perform_bank) | (access_bank & ~bank_grant);
      access_read <= read_next;
      reading_copy <= {4{read_next}};
      access_done <= finish;
      bank_request <= (access_perform & perform_bank) | (bank_request & ~bank_grant);
      if (perform_finish) begin
        access_error <= ~perform_plain;
      end else if (bank_finish | read_finish) begin
        access_error <= 1'b0;
      end
    end
  end

  // start, interrupts and loaded flags
  wire [2:0] commit_loads = {3{bank_finish & commit_last}} & {commit_slot == 2'd2, commit_slot == 2'd1, commit_slot == 2'd0};
  wire [2:0] error_clears = {3{packet_error}} & ~slot_in_use;

  always @(posedge unit_clock) begin
    if (reset) begin
      start <= 1'b0;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      loaded <= 3'b000;
      irq <= 1'b0;
    end else begin
      irq <= irq_value;

      // An occasion start or a packet error clears START even against a write in the same cycle.
      if (occasion_start | packet_error) begin
        start <= 1'b0;
      end else if (write_strobe & selected[SELECT_CONTROL]) begin
        start <= request_data[0];
      end

      // Events set their bit even against a clearing write in the same cycle.
      if (write_strobe & selected[SELECT_IRQ_STATUS]) begin
        irq_status <= (irq_status & ~request_data[1:0]) | {packet_error, occasion_done};
      end else begin
        irq_status <= irq_status | {packet_error, occasion_done};
      end

      if (write_strobe & selected[SELECT_IRQ_ENABLE]) begin
        irq_enable <= request_data[1:0];
      end

      loaded <= (loaded | commit_loads) & ~slot_done & ~error_clears;
    end
  end

  // per-occasion registers, each with its own gate
  guava_registers_field #(.WIDTH(4), .RESET_VALUE(CARRIER_RESET)) u_carrier (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_CARRIER]),
    .data        (request_data[3:0]),
    .value       (carrier_value)
  );

  guava_registers_field #(.WIDTH(2), .RESET_VALUE(NEIGHBOR_ENABLE_RESET)) u_neighbor_enable (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_NEIGHBOR_ENABLE]),
    .data        (request_data[1:0]),
    .value       (neighbor_enable_value)
  );

  guava_registers_field #(.WIDTH(10), .RESET_VALUE(NCS_RESET)) u_ncs (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_NCS]),
    .data        (request_data[9:0]),
    .value       (ncs_value)
  );

  guava_registers_field #(.WIDTH(16), .RESET_VALUE(THRESHOLD_OWN_RESET)) u_threshold_own (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_THRESHOLD_OWN]),
    .data        (request_data[15:0]),
    .value       (threshold_own_value)
  );

  guava_registers_field #(.WIDTH(16), .RESET_VALUE(THRESHOLD_NEIGHBOR_RESET)) u_threshold_neighbor (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_THRESHOLD_NEIGHBOR]),
    .data        (request_data[15:0]),
    .value       (threshold_neighbor_value)
  );

  guava_registers_field #(.WIDTH(3), .RESET_VALUE(PASS_LIMIT_RESET)) u_pass_limit (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_PASS_LIMIT]),
    .data        (request_data[2:0]),
    .value       (pass_limit_value)
  );

  guava_registers_field #(.WIDTH(10), .RESET_VALUE(IFFT_SHIFT_RESET)) u_ifft_shift (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_IFFT_SHIFT]),
    .data        (request_data[9:0]),
    .value       (ifft_shift_value)
  );

  guava_registers_field #(.WIDTH(5), .RESET_VALUE(POWER_SHIFT_RESET)) u_power_shift (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_POWER_SHIFT]),
    .data        (request_data[4:0]),
    .value       (power_shift_value)
  );

  guava_registers_field #(.WIDTH(16), .RESET_VALUE(REBUILD_GAIN_RESET)) u_rebuild_gain (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (write_strobe & selected[SELECT_REBUILD_GAIN]),
    .data        (request_data[15:0]),
    .value       (rebuild_gain_value)
  );

  // root word staging, read back through the low and high selects
  wire [31:0] stage_value [0:3];
  wire [31:0] stage_read [0:3];

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_stage
      guava_registers_field #(.WIDTH(32), .RESETTABLE(0)) u_stage (
        .clock       (clock),
        .reset       (reset),
        .scan_enable (scan_enable),
        .load        (write_strobe & selected[SELECT_STAGE0 + part]),
        .data        (request_data),
        .value       (stage_value[part])
      );

      assign stage_read[part] = {{16{selected_stage_high[part]}} & stage_value[part][31:16],
                                 {16{selected[SELECT_STAGE0 + part]}} & stage_value[part][15:0]};
    end
  endgenerate

  assign stage_read_data = stage_read[0] | stage_read[1] | stage_read[2] | stage_read[3];
  assign bank_write_data = {stage_value[3], stage_value[2], stage_value[1], stage_value[0]};

  // copy to the shadows at the occasion start
  always @(posedge shadow_clock) begin
    if (reset) begin
      carrier <= CARRIER_RESET;
      neighbor_enable <= NEIGHBOR_ENABLE_RESET;
      ncs <= NCS_RESET;
      threshold_own <= THRESHOLD_OWN_RESET;
      threshold_neighbor <= THRESHOLD_NEIGHBOR_RESET;
      pass_limit <= PASS_LIMIT_RESET;
      ifft_shift <= IFFT_SHIFT_RESET;
      power_shift <= POWER_SHIFT_RESET;
      rebuild_gain <= REBUILD_GAIN_RESET;
    end else begin
      carrier <= carrier_value;
      neighbor_enable <= neighbor_enable_value;
      ncs <= ncs_value;
      threshold_own <= threshold_own_value;
      threshold_neighbor <= threshold_neighbor_value;
      pass_limit <= pass_limit_value;
      ifft_shift <= ifft_shift_value;
      power_shift <= power_shift_value;
      rebuild_gain <= rebuild_gain_value;
    end
  end

  // result held until the next request
  integer result_byte;

  always @(posedge result_clock) begin
    for (result_byte = 0; result_byte < 4; result_byte = result_byte + 1) begin
      if (reading_copy[result_byte]) begin
        access_read_data[result_byte*8 +: 8] <= bank_read_word[result_byte*8 +: 8];
      end else begin
        access_read_data[result_byte*8 +: 8] <= {8{read_enable_copy[result_byte]}} & plain_read_data[result_byte*8 +: 8];
      end
    end
  end

endmodule
