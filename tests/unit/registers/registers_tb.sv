// Register file unit test

module registers_tb;

  localparam integer TIMEOUT = 2000000;

  // A register write takes effect at the end of the second cycle after the request.
  localparam integer WRITE_CYCLE = 2;

  // addresses
  localparam [15:0] ID = 16'h0000;
  localparam [15:0] CONTROL = 16'h0001;
  localparam [15:0] STATUS = 16'h0002;
  localparam [15:0] IRQ_STATUS = 16'h0003;
  localparam [15:0] IRQ_ENABLE = 16'h0004;
  localparam [15:0] NOISE_MEAN = 16'h0005;
  localparam [15:0] ABOVE_COUNT = 16'h0006;
  localparam [15:0] CANCEL_CYCLES = 16'h0007;
  localparam [15:0] NEIGHBOR_LEFT = 16'h0008;
  localparam [15:0] CARRIER = 16'h0010;
  localparam [15:0] PASS_LIMIT = 16'h0015;
  localparam [15:0] ROOT_STAGE0 = 16'h0020;
  localparam [15:0] ROOT_COMMIT = 16'h0024;
  localparam [15:0] RESIDUAL = 16'h4000;
  localparam [15:0] ROOTS = 16'h5000;
  localparam [15:0] PROFILE = 16'h6000;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg         reset = 1'b1;
  reg         scan_enable = 1'b0;
  reg         access_request = 1'b0;
  reg         access_write = 1'b0;
  reg  [15:0] access_address = 16'd0;
  reg  [31:0] access_write_data = 32'd0;
  wire        access_done;
  wire [31:0] access_read_data;
  wire        access_error;
  wire        irq;
  wire [3:0]  carrier;
  wire [1:0]  neighbor_enable;
  wire [9:0]  ncs;
  wire [15:0] threshold_own;
  wire [15:0] threshold_neighbor;
  wire [2:0]  pass_limit;
  wire [9:0]  ifft_shift;
  wire [4:0]  power_shift;
  wire [15:0] rebuild_gain;
  reg         occasion_ready = 1'b0;
  reg         packet_error = 1'b0;
  wire        start_pending;
  wire [2:0]  slot_loaded;
  reg         occasion_start = 1'b0;
  reg         occasion_done = 1'b0;
  reg  [2:0]  slot_in_use = 3'b000;
  reg  [2:0]  slot_done = 3'b000;
  reg         engine_busy = 1'b0;
  reg  [15:0] noise_mean = 16'h1234;
  reg  [10:0] above_count = 11'd77;
  reg  [15:0] cancel_cycles = 16'd901;
  reg  [1:0]  neighbor_left = 2'b00;
  reg  [1:0]  neighbor_left_last = 2'b00;
  reg  [1:0]  neighbor_set = 2'b00;

  wire         bank_request;
  wire [1:0]   bank_select;
  wire [1:0]   bank_lane_select;
  wire [1:0]   bank_antenna;
  wire         bank_write;
  wire [7:0]   bank_address;
  wire [127:0] bank_write_data;
  wire         bank_grant;
  wire         bank_read_valid;
  wire [127:0] bank_read_data;

  guava_registers dut (
    .clock              (clock),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .irq                (irq),
    .carrier            (carrier),
    .neighbor_enable    (neighbor_enable),
    .ncs                (ncs),
    .threshold_own      (threshold_own),
    .threshold_neighbor (threshold_neighbor),
    .pass_limit         (pass_limit),
    .ifft_shift         (ifft_shift),
    .power_shift        (power_shift),
    .rebuild_gain       (rebuild_gain),
    .occasion_ready     (occasion_ready),
    .packet_error       (packet_error),
    .start_pending      (start_pending),
    .slot_loaded        (slot_loaded),
    .occasion_start     (occasion_start),
    .occasion_done      (occasion_done),
    .slot_in_use        (slot_in_use),
    .slot_done          (slot_done),
    .engine_busy        (engine_busy),
    .noise_mean         (noise_mean),
    .above_count        (above_count),
    .cancel_cycles      (cancel_cycles),
    .neighbor_left      (neighbor_left),
    .neighbor_left_last (neighbor_left_last),
    .bank_request       (bank_request),
    .bank_select        (bank_select),
    .bank_lane_select   (bank_lane_select),
    .bank_antenna       (bank_antenna),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_grant         (bank_grant),
    .bank_read_valid    (bank_read_valid),
    .bank_read_data     (bank_read_data)
  );

  // neighbor flags as the sequencer keeps them
  always @(posedge clock) begin
    if (reset) begin
      neighbor_left <= 2'b00;
      neighbor_left_last <= 2'b00;
    end else begin
      if (occasion_start) begin
        neighbor_left <= 2'b00;
      end else begin
        neighbor_left <= neighbor_left | neighbor_set;
      end
      if (occasion_done) begin
        neighbor_left_last <= neighbor_left;
      end
    end
  end

  // engine traffic that competes for the banks
  reg          ingest_write = 1'b0;
  reg          rotator_roots_enable = 1'b0;
  reg          power_profile_enable = 1'b0;
  reg          contention = 1'b0;

  wire [3:0]   residual_enable;
  wire [3:0]   residual_write;
  wire [31:0]  residual_address;
  wire [511:0] residual_write_data;
  wire [511:0] residual_read_data;
  wire         roots_enable;
  wire         roots_write;
  wire [7:0]   roots_address;
  wire [127:0] roots_write_data;
  wire [127:0] roots_read_data;
  wire         profile_enable;
  wire         profile_write;
  wire [7:0]   profile_address;
  wire [63:0]  profile_write_data;
  wire [63:0]  profile_read_data;
  wire [127:0] unused_rotator_residual;
  wire [127:0] unused_rotator_roots;
  wire [127:0] unused_canceller_roots;
  wire [511:0] unused_canceller_residual;

  guava_bank_select u_bank_select (
    .clock                         (clock),
    .reset                         (reset),
    .residual_owner                (2'd0),
    .ingest_write                  (ingest_write),
    .ingest_antenna                (2'd3),
    .ingest_address                (8'd250),
    .ingest_data                   (128'd0),
    .rotator_residual_enable       (1'b0),
    .rotator_residual_antenna      (2'd0),
    .rotator_residual_address      (8'd0),
    .rotator_residual_data         (unused_rotator_residual),
    .rotator_roots_enable          (rotator_roots_enable),
    .rotator_roots_address         (8'd0),
    .rotator_roots_data            (unused_rotator_roots),
    .canceller_roots_enable        (1'b0),
    .canceller_roots_address       (8'd0),
    .canceller_roots_data          (unused_canceller_roots),
    .canceller_residual_enable     (1'b0),
    .canceller_residual_write      (1'b0),
    .canceller_residual_address    (8'd0),
    .canceller_residual_write_data (512'd0),
    .canceller_residual_read_data  (unused_canceller_residual),
    .power_profile_enable          (power_profile_enable),
    .power_profile_write           (1'b0),
    .power_profile_address         (8'd0),
    .power_profile_write_data      (64'd0),
    .search_profile_enable         (1'b0),
    .search_profile_address        (8'd0),
    .profile_read_data             (profile_read_data),
    .register_request              (bank_request),
    .register_select               (bank_select),
    .register_lane_select          (bank_lane_select),
    .register_antenna              (bank_antenna),
    .register_write                (bank_write),
    .register_address              (bank_address),
    .register_write_data           (bank_write_data),
    .register_grant                (bank_grant),
    .register_read_valid           (bank_read_valid),
    .register_read_data            (bank_read_data),
    .residual_enable               (residual_enable),
    .residual_write                (residual_write),
    .residual_address              (residual_address),
    .residual_write_data           (residual_write_data),
    .residual_read_data            (residual_read_data),
    .roots_enable                  (roots_enable),
    .roots_write                   (roots_write),
    .roots_address                 (roots_address),
    .roots_write_data              (roots_write_data),
    .roots_read_data               (roots_read_data),
    .profile_enable                (profile_enable),
    .profile_write                 (profile_write),
    .profile_address               (profile_address),
    .profile_write_data            (profile_write_data)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_residual
      guava_sram_256x128 u_residual (
        .clock       (clock),
        .scan_enable (scan_enable),
        .enable      (residual_enable[bank]),
        .write       (residual_write[bank]),
        .address     (residual_address[bank*8 +: 8]),
        .write_data  (residual_write_data[bank*128 +: 128]),
        .read_data   (residual_read_data[bank*128 +: 128])
      );
    end
  endgenerate

  guava_sram_256x128 u_roots (
    .clock       (clock),
    .scan_enable (scan_enable),
    .enable      (roots_enable),
    .write       (roots_write),
    .address     (roots_address),
    .write_data  (roots_write_data),
    .read_data   (roots_read_data)
  );

  guava_sram_256x64 u_profile (
    .clock       (clock),
    .scan_enable (scan_enable),
    .enable      (profile_enable),
    .write       (profile_write),
    .address     (profile_address),
    .write_data  (profile_write_data),
    .read_data   (profile_read_data)
  );

  // random engine traffic while contention is on
  always @(negedge clock) begin
    ingest_write <= contention & (($urandom % 2) == 0);
    rotator_roots_enable <= contention & (($urandom % 3) != 0);
    power_profile_enable <= contention & (($urandom % 3) != 0);
  end

  integer errors = 0;
  integer accesses = 0;
  reg [31:0] read_value;
  reg        read_error;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%0t: %s", $time, message);
  endtask

  initial begin
    #(TIMEOUT);
    fail("timeout");
    $display("BENCH FAIL %0d", errors);
    $finish;
  end

  // one access as the bridge makes it, then check that the result holds
  task automatic access(input reg write, input reg [15:0] address, input reg [31:0] data,
                        output reg [31:0] result, output reg error);
    integer cycles;
    @(negedge clock);
    access_write = write;
    access_address = address;
    access_write_data = data;
    access_request = 1'b1;
    @(negedge clock);
    access_request = 1'b0;
    cycles = 0;
    while (!access_done) begin
      @(negedge clock);
      cycles = cycles + 1;
      if (cycles > 200) begin
        fail($sformatf("no access_done for address %h", address));
        break;
      end
    end
    result = access_read_data;
    error = access_error;
    repeat (3) begin
      @(negedge clock);
      if (access_done || access_read_data !== result || access_error !== error) begin
        fail($sformatf("result of address %h not held", address));
      end
    end
    accesses = accesses + 1;
  endtask

  task automatic write_check(input reg [15:0] address, input reg [31:0] data, input reg expect_error);
    access(1'b1, address, data, read_value, read_error);
    if (read_error !== expect_error) begin
      fail($sformatf("write %h = %h: error %b, expected %b", address, data, read_error, expect_error));
    end
  endtask

  task automatic read_check(input reg [15:0] address, input reg [31:0] expected, input reg expect_error);
    access(1'b0, address, 32'd0, read_value, read_error);
    if (read_error !== expect_error || read_value !== expected) begin
      fail($sformatf("read %h: %h error %b, expected %h error %b", address, read_value, read_error,
                     expected, expect_error));
    end
  endtask

  task automatic pulse(input integer which);
    @(negedge clock);
    case (which)
      0: occasion_start = 1'b1;
      1: occasion_done = 1'b1;
      2: packet_error = 1'b1;
      default: ;
    endcase
    @(negedge clock);
    occasion_start = 1'b0;
    occasion_done = 1'b0;
    packet_error = 1'b0;
  endtask

  task automatic commit(input integer slot, input integer index, input reg [127:0] word, input reg expect_error);
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      write_check(ROOT_STAGE0 + lane, word[lane*32 +: 32], 1'b0);
    end
    write_check(ROOT_COMMIT, (slot << 8) | index, expect_error);
  endtask

  // read NEIGHBOR_LEFT with an occasion event in the access's perform cycle, or a cycle either side
  task automatic neighbor_event_read(input integer which, input integer offset, input reg [3:0] expected);
    @(negedge clock);
    access_write = 1'b0;
    access_address = NEIGHBOR_LEFT;
    access_request = 1'b1;
    fork
      begin
        repeat (WRITE_CYCLE + offset) @(negedge clock);
        if (which == 0) begin
          occasion_start = 1'b1;
        end else begin
          occasion_done = 1'b1;
        end
        @(negedge clock);
        occasion_start = 1'b0;
        occasion_done = 1'b0;
      end
      begin
        @(negedge clock);
        access_request = 1'b0;
        while (!access_done) @(negedge clock);
        read_value = access_read_data;
        read_error = access_error;
      end
    join
    if (read_error || read_value !== {28'd0, expected}) begin
      fail($sformatf("NEIGHBOR_LEFT read with occasion %s at offset %0d: %h error %b, expected %h",
                     which == 0 ? "start" : "done", offset, read_value, read_error, expected));
    end
  endtask

  task automatic neighbor_flags_check;
    reg [3:0] value;
    integer   flags;
    integer   which;
    integer   offset;

    // every value of the running and the last flags
    for (flags = 0; flags < 16; flags = flags + 1) begin
      value = flags;
      @(negedge clock);
      neighbor_left = value[3:2];
      neighbor_left_last = value[1:0];
      read_check(NEIGHBOR_LEFT, {28'd0, value}, 1'b0);
    end

    // other registers with every flag set
    read_check(ID, 32'h4750_0001, 1'b0);
    read_check(CONTROL, 32'd0, 1'b0);
    read_check(STATUS, 32'd0, 1'b0);
    read_check(NOISE_MEAN, 32'h1234, 1'b0);
    read_check(ABOVE_COUNT, 32'd77, 1'b0);
    read_check(CANCEL_CYCLES, 32'd901, 1'b0);
    read_check(16'h0009, 32'd0, 1'b1);
    read_check(16'h0028, 32'd0, 1'b1);
    read_check(PASS_LIMIT, {29'd0, pass_limit}, 1'b0);

    // a write is refused and leaves the flags
    write_check(NEIGHBOR_LEFT, 32'd0, 1'b1);
    read_check(NEIGHBOR_LEFT, 32'hf, 1'b0);

    // set, copy at the occasion end, clear at the next start
    @(negedge clock);
    neighbor_left = 2'b00;
    neighbor_left_last = 2'b00;
    read_check(NEIGHBOR_LEFT, 32'h0, 1'b0);
    @(negedge clock);
    neighbor_set = 2'b01;
    @(negedge clock);
    neighbor_set = 2'b00;
    read_check(NEIGHBOR_LEFT, 32'h4, 1'b0);
    pulse(1);
    read_check(NEIGHBOR_LEFT, 32'h5, 1'b0);
    pulse(0);
    read_check(NEIGHBOR_LEFT, 32'h1, 1'b0);
    @(negedge clock);
    neighbor_set = 2'b10;
    @(negedge clock);
    neighbor_set = 2'b00;
    read_check(NEIGHBOR_LEFT, 32'h9, 1'b0);
    pulse(1);
    read_check(NEIGHBOR_LEFT, 32'ha, 1'b0);

    // The value is taken in the perform cycle, so an event in that cycle is not yet seen.
    for (which = 0; which < 2; which = which + 1) begin
      for (offset = -1; offset <= 1; offset = offset + 1) begin
        @(negedge clock);
        neighbor_left = 2'b10;
        neighbor_left_last = 2'b01;
        if (offset < 0) begin
          value = (which == 0) ? 4'b0001 : 4'b1010;
        end else begin
          value = 4'b1001;
        end
        neighbor_event_read(which, offset, value);
      end
    end
    pulse(0);
    pulse(1);
    read_check(NEIGHBOR_LEFT, 32'h0, 1'b0);
  endtask

  reg [127:0] word;
  reg [127:0] roots_copy [0:255];
  reg [31:0]  settings [0:8];
  reg [31:0]  masks [0:8];
  reg [31:0]  defaults [0:8];
  integer index;
  integer slot;
  integer antenna;
  integer tone;
  integer bin;

  initial begin
    masks[0] = 32'hf;
    masks[1] = 32'h3;
    masks[2] = 32'h3ff;
    masks[3] = 32'hffff;
    masks[4] = 32'hffff;
    masks[5] = 32'h7;
    masks[6] = 32'h3ff;
    masks[7] = 32'h1f;
    masks[8] = 32'hffff;
    defaults[0] = 0;
    defaults[1] = 0;
    defaults[2] = 13;
    defaults[3] = 32'h0600;
    defaults[4] = 32'h1000;
    defaults[5] = 2;
    defaults[6] = 32'h3ff;
    defaults[7] = 8;
    defaults[8] = 39993;

    repeat (4) @(negedge clock);
    reset = 1'b0;

    $display("registers: identity and reset values");
    read_check(ID, 32'h4750_0001, 1'b0);
    read_check(CONTROL, 32'd0, 1'b0);
    read_check(STATUS, 32'd0, 1'b0);
    read_check(IRQ_STATUS, 32'd0, 1'b0);
    read_check(IRQ_ENABLE, 32'd0, 1'b0);
    read_check(NOISE_MEAN, 32'h1234, 1'b0);
    read_check(ABOVE_COUNT, 32'd77, 1'b0);
    read_check(CANCEL_CYCLES, 32'd901, 1'b0);
    read_check(NEIGHBOR_LEFT, 32'd0, 1'b0);
    for (index = 0; index < 9; index = index + 1) begin
      read_check(CARRIER + index, defaults[index], 1'b0);
    end
    if ({carrier, neighbor_enable, ncs, threshold_own, threshold_neighbor, pass_limit, ifft_shift, power_shift,
         rebuild_gain} !== {4'd0, 2'd0, 10'd13, 16'h0600, 16'h1000, 3'd2, 10'h3ff, 5'd8, 16'd39993}) begin
      fail("shadow reset values");
    end

    $display("registers: errors");
    read_check(16'h0009, 32'd0, 1'b1);
    read_check(16'h000f, 32'd0, 1'b1);
    read_check(16'h0019, 32'd0, 1'b1);
    read_check(16'h0025, 32'd0, 1'b1);
    read_check(16'h0040, 32'd0, 1'b1);
    read_check(16'h1000, 32'd0, 1'b1);
    read_check(16'h5400, 32'd0, 1'b1);
    read_check(16'h6400, 32'd0, 1'b1);
    read_check(16'hffff, 32'd0, 1'b1);
    read_check(ROOT_COMMIT, 32'd0, 1'b1);
    write_check(ID, 32'd1, 1'b1);
    write_check(STATUS, 32'd1, 1'b1);
    write_check(NOISE_MEAN, 32'd1, 1'b1);
    write_check(NEIGHBOR_LEFT, 32'hffff_ffff, 1'b1);
    write_check(16'h0009, 32'd1, 1'b1);
    write_check(RESIDUAL, 32'd1, 1'b1);
    write_check(ROOTS, 32'd1, 1'b1);
    write_check(PROFILE, 32'd1, 1'b1);
    write_check(16'h0030, 32'd1, 1'b1);
    write_check(CARRIER, 32'd12, 1'b1);
    write_check(PASS_LIMIT, 32'd0, 1'b1);
    write_check(PASS_LIMIT, 32'd5, 1'b1);
    read_check(CARRIER, 32'd0, 1'b0);
    read_check(PASS_LIMIT, 32'd2, 1'b0);

    $display("registers: per-occasion registers and shadows");
    for (index = 0; index < 9; index = index + 1) begin
      settings[index] = $urandom & masks[index];
    end
    settings[0] = $urandom % 12;
    settings[5] = 1 + $urandom % 4;
    for (index = 0; index < 9; index = index + 1) begin
      write_check(CARRIER + index, settings[index] | ~masks[index], 1'b0);
    end
    for (index = 0; index < 9; index = index + 1) begin
      read_check(CARRIER + index, settings[index], 1'b0);
    end
    if (carrier !== 4'd0 || ncs !== 10'd13) begin
      fail("shadow changed before the occasion start");
    end
    pulse(0);
    if ({carrier, neighbor_enable, ncs, threshold_own, threshold_neighbor, pass_limit, ifft_shift, power_shift,
         rebuild_gain} !== {settings[0][3:0], settings[1][1:0], settings[2][9:0], settings[3][15:0],
                            settings[4][15:0], settings[5][2:0], settings[6][9:0], settings[7][4:0],
                            settings[8][15:0]}) begin
      fail("shadows differ from the registers after the occasion start");
    end

    // A write whose register update meets the occasion start applies to the next occasion.
    @(negedge clock);
    access_write = 1'b1;
    access_address = 16'h0012;
    access_write_data = 32'd167;
    access_request = 1'b1;
    @(negedge clock);
    access_request = 1'b0;
    repeat (WRITE_CYCLE - 1) @(negedge clock);
    occasion_start = 1'b1;
    @(negedge clock);
    occasion_start = 1'b0;
    while (!access_done) @(negedge clock);
    if (ncs !== settings[2][9:0]) begin
      fail("write in the start cycle reached the shadow");
    end
    read_check(16'h0012, 32'd167, 1'b0);
    pulse(0);
    if (ncs !== 10'd167) begin
      fail("write in the start cycle missed the next occasion");
    end

    $display("registers: START");
    write_check(CONTROL, 32'd1, 1'b0);
    if (!start_pending) begin
      fail("START not set");
    end
    read_check(CONTROL, 32'd1, 1'b0);
    read_check(STATUS, 32'd4, 1'b0);
    write_check(CONTROL, 32'd0, 1'b0);
    if (start_pending) begin
      fail("START not cleared by a write of 0");
    end
    write_check(CONTROL, 32'd1, 1'b0);
    pulse(0);
    if (start_pending) begin
      fail("START not cleared by the occasion start");
    end
    write_check(CONTROL, 32'd1, 1'b0);
    pulse(2);
    if (start_pending) begin
      fail("START not cleared by a packet error");
    end

    // a packet error against a write of 1 in the same cycle
    @(negedge clock);
    access_write = 1'b1;
    access_address = CONTROL;
    access_write_data = 32'd1;
    access_request = 1'b1;
    @(negedge clock);
    access_request = 1'b0;
    repeat (WRITE_CYCLE - 1) @(negedge clock);
    packet_error = 1'b1;
    @(negedge clock);
    packet_error = 1'b0;
    while (!access_done) @(negedge clock);
    if (start_pending) begin
      fail("START set against a packet error in the same cycle");
    end

    $display("registers: interrupts");
    write_check(IRQ_STATUS, 32'd3, 1'b0);
    read_check(IRQ_STATUS, 32'd0, 1'b0);
    write_check(IRQ_ENABLE, 32'd1, 1'b0);
    pulse(2);
    repeat (2) @(negedge clock);
    if (irq) begin
      fail("irq from a masked packet error");
    end
    read_check(IRQ_STATUS, 32'd2, 1'b0);
    pulse(1);
    repeat (2) @(negedge clock);
    if (!irq) begin
      fail("no irq from DONE");
    end
    read_check(IRQ_STATUS, 32'd3, 1'b0);
    write_check(IRQ_STATUS, 32'd1, 1'b0);
    repeat (2) @(negedge clock);
    if (irq) begin
      fail("irq still high after DONE was cleared");
    end
    read_check(IRQ_STATUS, 32'd2, 1'b0);
    write_check(IRQ_ENABLE, 32'd3, 1'b0);
    repeat (2) @(negedge clock);
    if (!irq) begin
      fail("no irq from PACKET_ERROR");
    end

    // an event against a clearing write in the same cycle stays set
    @(negedge clock);
    access_write = 1'b1;
    access_address = IRQ_STATUS;
    access_write_data = 32'd3;
    access_request = 1'b1;
    @(negedge clock);
    access_request = 1'b0;
    repeat (WRITE_CYCLE - 1) @(negedge clock);
    occasion_done = 1'b1;
    @(negedge clock);
    occasion_done = 1'b0;
    while (!access_done) @(negedge clock);
    read_check(IRQ_STATUS, 32'd1, 1'b0);
    write_check(IRQ_STATUS, 32'd1, 1'b0);
    write_check(IRQ_ENABLE, 32'd0, 1'b0);

    $display("registers: root commits with engine traffic");
    contention = 1'b1;
    for (index = 0; index < 256; index = index + 1) begin
      roots_copy[index] = u_roots.u_ram.memory[index];
    end
    for (slot = 0; slot < 3; slot = slot + 1) begin
      for (index = 0; index < 84; index = index + 1) begin
        word = {$urandom, $urandom, $urandom, $urandom};
        commit(slot, index, word, 1'b0);
        roots_copy[slot * 84 + index] = word;
        if (index < 83 && slot_loaded[slot]) begin
          fail($sformatf("slot %0d loaded before its last word", slot));
        end
      end
      if (!slot_loaded[slot]) begin
        fail($sformatf("slot %0d not loaded after word 83", slot));
      end
    end
    read_check(STATUS, 32'h70, 1'b0);
    commit(0, 5, 128'd1, 1'b1);
    commit(3, 0, 128'd1, 1'b1);
    @(negedge clock);
    slot_done = 3'b010;
    @(negedge clock);
    slot_done = 3'b000;
    read_check(STATUS, 32'h50, 1'b0);
    commit(1, 84, 128'd1, 1'b1);
    commit(1, 127, 128'd1, 1'b1);
    slot_in_use = 3'b010;
    commit(1, 0, 128'd1, 1'b1);
    slot_in_use = 3'b000;
    contention = 1'b0;
    for (index = 0; index < 256; index = index + 1) begin
      if (u_roots.u_ram.memory[index] !== roots_copy[index]) begin
        fail($sformatf("root word %0d is %h, expected %h", index, u_roots.u_ram.memory[index], roots_copy[index]));
      end
    end

    $display("registers: a packet error clears the loaded flags of slots not in use");
    slot_in_use = 3'b001;
    pulse(2);
    read_check(STATUS, 32'h0000_0110, 1'b0);
    slot_in_use = 3'b000;
    @(negedge clock);
    slot_done = 3'b001;
    @(negedge clock);
    slot_done = 3'b000;
    read_check(STATUS, 32'd0, 1'b0);

    $display("registers: window reads with engine traffic");
    for (index = 0; index < 210; index = index + 1) begin
      g_residual[0].u_residual.u_ram.memory[index] = {$urandom, $urandom, $urandom, $urandom};
      g_residual[1].u_residual.u_ram.memory[index] = {$urandom, $urandom, $urandom, $urandom};
      g_residual[2].u_residual.u_ram.memory[index] = {$urandom, $urandom, $urandom, $urandom};
      g_residual[3].u_residual.u_ram.memory[index] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (index = 0; index < 256; index = index + 1) begin
      u_profile.u_ram.memory[index] = {$urandom, $urandom};
    end
    contention = 1'b1;
    for (index = 0; index < 40; index = index + 1) begin
      antenna = $urandom % 4;
      tone = (index == 0) ? 838 : $urandom % 839;
      case (antenna)
        0: word = g_residual[0].u_residual.u_ram.memory[tone / 4];
        1: word = g_residual[1].u_residual.u_ram.memory[tone / 4];
        2: word = g_residual[2].u_residual.u_ram.memory[tone / 4];
        default: word = g_residual[3].u_residual.u_ram.memory[tone / 4];
      endcase
      read_check(RESIDUAL | (antenna << 10) | tone, word[(tone % 4) * 32 +: 32], 1'b0);
      tone = (index == 0) ? 251 * 4 + 3 : $urandom % 1008;
      word = u_roots.u_ram.memory[tone / 4];
      read_check(ROOTS | tone, word[(tone % 4) * 32 +: 32], 1'b0);
      bin = (index == 0) ? 1023 : $urandom % 1024;
      read_check(PROFILE | bin, {16'd0, u_profile.u_ram.memory[bin % 256][(bin / 256) * 16 +: 16]}, 1'b0);
    end
    contention = 1'b0;
    read_check(RESIDUAL | 839, 32'd0, 1'b1);
    read_check(RESIDUAL | (3 << 10) | 1023, 32'd0, 1'b1);
    read_check(ROOTS | 1008, 32'd0, 1'b1);
    engine_busy = 1'b1;
    read_check(RESIDUAL, 32'd0, 1'b1);
    read_check(ROOTS, 32'd0, 1'b1);
    read_check(PROFILE, 32'd0, 1'b1);
    read_check(STATUS, 32'd1, 1'b0);
    engine_busy = 1'b0;
    occasion_ready = 1'b1;
    read_check(STATUS, 32'd2, 1'b0);
    occasion_ready = 1'b0;

    $display("registers: NEIGHBOR_LEFT");
    neighbor_flags_check();

    $display("registers: reset restores every register");
    write_check(CONTROL, 32'd1, 1'b0);
    write_check(IRQ_ENABLE, 32'd3, 1'b0);
    write_check(CARRIER, 32'd7, 1'b0);
    commit(2, 83, 128'd5, 1'b0);
    pulse(1);
    pulse(0);
    @(negedge clock);
    reset = 1'b1;
    repeat (3) @(negedge clock);
    reset = 1'b0;
    if (start_pending || slot_loaded != 3'b000 || irq || access_done || carrier !== 4'd0) begin
      fail("control outputs not at reset values");
    end
    read_check(CONTROL, 32'd0, 1'b0);
    read_check(IRQ_STATUS, 32'd0, 1'b0);
    read_check(IRQ_ENABLE, 32'd0, 1'b0);
    read_check(CARRIER, 32'd0, 1'b0);
    read_check(STATUS, 32'd0, 1'b0);

    $display("registers: %0d accesses", accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
