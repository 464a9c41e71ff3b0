// Guava-PRACH top-level testbench

module guava_prach_tb;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] REG_NEIGHBOR_LEFT = 16'h0008;
  localparam logic [15:0] REG_CARRIER = 16'h0010;
  localparam logic [15:0] REG_NCS = 16'h0012;
  localparam logic [15:0] REG_PASS_LIMIT = 16'h0015;
  localparam logic [15:0] REG_REBUILD_GAIN = 16'h0018;
  localparam logic [15:0] REG_ROOT_STAGE0 = 16'h0020;
  localparam logic [15:0] REG_ROOT_COMMIT = 16'h0024;
  localparam logic [15:0] REG_RESIDUAL = 16'h4000;
  localparam logic [15:0] REG_ROOTS = 16'h5000;
  localparam logic [15:0] REG_PROFILE = 16'h6000;
  localparam logic [31:0] ID_VALUE = 32'h4750_0001;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_OCCASION_READY = 1;
  localparam int STATUS_START = 2;
  localparam int STATUS_LOADED = 4;
  localparam int STATUS_IN_USE = 8;
  localparam int IRQ_DONE = 0;
  localparam int IRQ_PACKET_ERROR = 1;

  // case file sizes
  localparam int TONE_LINES = 32768;
  localparam int RECORD_LINES = 1024;
  localparam int SETTING_LINES = 256;
  localparam int ROOT_LINES = 2048;
  localparam int READ_LINES = 2048;
  localparam int MAX_OCCASIONS = 8;
  localparam int BEATS = 839;

  // run settings
  string test_name;
  string case_root;
  string case_name;
  int unsigned seed;
  real core_period_ns;
  real cfg_period_ns;
  real core_high_ns;
  real core_low_ns;
  real cfg_high_ns;
  real cfg_low_ns;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // tone stream
  logic        tone_valid = 1'b0;
  wire         tone_ready;
  logic [31:0] tone_data = 32'd0;
  logic [1:0]  tone_antenna = 2'd0;
  logic        tone_last = 1'b0;

  // detections
  wire         detection_valid;
  logic        detection_ready = 1'b1;
  wire  [63:0] detection_data;
  wire         detection_last;

  // register port
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = 16'd0;
  logic [31:0] cfg_wdata = 32'd0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_err;
  wire         cfg_irq;

  // scan held off
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  guava_prach dut (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .cfg_clk                 (cfg_clk),
    .cfg_rst_n               (cfg_rst_n),
    .s_axis_tone_tvalid      (tone_valid),
    .s_axis_tone_tready      (tone_ready),
    .s_axis_tone_tdata       (tone_data),
    .s_axis_tone_tuser       (tone_antenna),
    .s_axis_tone_tlast       (tone_last),
    .m_axis_detection_tvalid (detection_valid),
    .m_axis_detection_tready (detection_ready),
    .m_axis_detection_tdata  (detection_data),
    .m_axis_detection_tlast  (detection_last),
    .cfg_req                 (cfg_req),
    .cfg_we                  (cfg_we),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_ack                 (cfg_ack),
    .cfg_rdata               (cfg_rdata),
    .cfg_err                 (cfg_err),
    .cfg_irq                 (cfg_irq),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  // case files, each a sequence of sections led by their item count
  logic [35:0]  tone_file [0:TONE_LINES-1];
  logic [67:0]  record_file [0:RECORD_LINES-1];
  logic [47:0]  setting_file [0:SETTING_LINES-1];
  logic [139:0] root_file [0:ROOT_LINES-1];
  logic [79:0]  read_file [0:READ_LINES-1];

  int tone_start [MAX_OCCASIONS];
  int tone_count [MAX_OCCASIONS];
  int record_start [MAX_OCCASIONS];
  int record_count [MAX_OCCASIONS];
  int setting_start [MAX_OCCASIONS];
  int setting_count [MAX_OCCASIONS];
  int root_start [MAX_OCCASIONS];
  int root_count [MAX_OCCASIONS];
  int read_start [MAX_OCCASIONS];
  int read_count [MAX_OCCASIONS];
  int occasions;

  // bench state
  bit powered = 1'b0;
  int errors = 0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  longint watchdog_cycles = 400000;
  longint progress_cycle = 0;
  longint stall_cycles = 150000;

  // cycle of the first tone and of the last record of each occasion
  longint first_tone_cycle [MAX_OCCASIONS];
  longint last_record_cycle [MAX_OCCASIONS];
  int records_seen [MAX_OCCASIONS];

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s: %s", case_name, message);
  endtask

  // clocks

  task automatic split_period(input real period_ns, output real high_ns, output real low_ns);
    int unsigned period_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
  endtask

  task automatic run_core_clock();
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_period_ns / 3.0);
    forever begin
      #(cfg_low_ns) cfg_clk = 1'b1;
      #(cfg_high_ns) cfg_clk = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // watchdog

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      $error("%s: watchdog, %0d core cycles reached", case_name, watchdog_cycles);
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (core_cycle - progress_cycle > stall_cycles) begin
      $error("%s: watchdog, no tone, record or register access for %0d cycles", case_name, stall_cycles);
      $display("BENCH FAIL stalled");
      $finish;
    end
  end

  // case files

  task automatic load_case(input string name);
    string folder;
    int index;
    case_name = name;
    folder = {case_root, "/", name};
    $display("case %s: reading %s", name, folder);
    $readmemh({folder, "/tones.hex"}, tone_file);
    $readmemh({folder, "/records.hex"}, record_file);
    $readmemh({folder, "/settings.hex"}, setting_file);
    $readmemh({folder, "/roots.hex"}, root_file);
    $readmemh({folder, "/reads.hex"}, read_file);

    // find the sections
    occasions = int'(tone_file[0]);
    if (occasions < 1 || occasions > MAX_OCCASIONS) begin
      $fatal(1, "%s: %0d occasions in tones.hex", name, occasions);
    end
    if (int'(record_file[0]) != occasions || int'(setting_file[0]) != occasions
        || int'(root_file[0]) != occasions || int'(read_file[0]) != occasions) begin
      $fatal(1, "%s: case files disagree on the number of occasions", name);
    end
    index = 1;
    for (int k = 0; k < occasions; k++) begin
      tone_count[k] = int'(tone_file[index]);
      tone_start[k] = index + 1;
      index = index + 1 + tone_count[k];
    end
    index = 1;
    for (int k = 0; k < occasions; k++) begin
      record_count[k] = int'(record_file[index]);
      record_start[k] = index + 1;
      index = index + 1 + record_count[k];
    end
    index = 1;
    for (int k = 0; k < occasions; k++) begin
      setting_count[k] = int'(setting_file[index]);
      setting_start[k] = index + 1;
      index = index + 1 + setting_count[k];
    end
    index = 1;
    for (int k = 0; k < occasions; k++) begin
      root_count[k] = int'(root_file[index]);
      root_start[k] = index + 1;
      index = index + 1 + root_count[k];
    end
    index = 1;
    for (int k = 0; k < occasions; k++) begin
      read_count[k] = int'(read_file[index]);
      read_start[k] = index + 1;
      index = index + 1 + read_count[k];
    end
    for (int k = 0; k < occasions; k++) begin
      $display("case %s: occasion %0d has %0d beats, %0d records, %0d settings, %0d root words, %0d reads",
               name, k, tone_count[k], record_count[k], setting_count[k], root_count[k], read_count[k]);
      first_tone_cycle[k] = -1;
      last_record_cycle[k] = -1;
      records_seen[k] = 0;
    end
  endtask

  // tone stream driver

  int tone_queue [$];
  int tone_occasion [$];
  int tone_gap_percent = 0;
  longint tones_accepted = 0;

  function automatic bit tone_gap();
    if (tone_gap_percent == 0) begin
      return 1'b0;
    end
    return ($urandom_range(99) < tone_gap_percent);
  endfunction

  bit last_taken = 1'b0;
  longint last_checks = 0;

  always @(posedge core_clk) begin
    if (last_taken) begin
      last_checks = last_checks + 1;
      if (tone_ready === 1'b1) begin
        fail("s_axis_tone_tready is high in the cycle after a beat with tlast");
      end
    end
    last_taken = tone_valid && tone_ready && tone_last;
    if (tone_valid && tone_ready) begin
      if (first_tone_cycle[tone_occasion[0]] < 0) begin
        first_tone_cycle[tone_occasion[0]] = core_cycle;
      end
      tones_accepted = tones_accepted + 1;
      progress_cycle = core_cycle;
      void'(tone_queue.pop_front());
      void'(tone_occasion.pop_front());
    end
    if (!tone_valid || tone_ready) begin
      if (tone_queue.size() > 0 && !tone_gap()) begin
        tone_valid <= 1'b1;
        tone_data <= tone_file[tone_queue[0]][31:0];
        tone_antenna <= tone_file[tone_queue[0]][33:32];
        tone_last <= tone_file[tone_queue[0]][34];
      end else begin
        tone_valid <= 1'b0;
      end
    end
  end

  task automatic offer_tones(input int k);
    $display("occasion %0d: offering %0d beats", k, tone_count[k]);
    for (int i = 0; i < tone_count[k]; i++) begin
      tone_queue.push_back(tone_start[k] + i);
      tone_occasion.push_back(k);
    end
  endtask

  task automatic wait_tones();
    while (tone_queue.size() > 0) begin
      @(posedge core_clk);
    end
  endtask

  // detection monitor and scoreboard

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;

  int expected_queue [$];
  int expected_occasion [$];
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_low_left = 0;
  bit ready_hold = 1'b0;
  bit detection_pending = 1'b0;
  longint stall_checks = 0;
  logic [64:0] detection_held;
  longint records_accepted = 0;

  // fields of a detection record
  function automatic string record_text(input logic [63:0] data, input logic last);
    return $sformatf({"%016h (valid %0b neighbor left %02b carrier %0d slot %0d mirror %0b window %0d delay %0d ",
                      "noise %0d power %0d) last %0b"}, data, data[63], data[60:59], data[58:55], data[54:53],
                     data[52], data[51:42], data[41:32], data[31:16], data[15:0], last);
  endfunction

  task automatic score_record(input logic [63:0] data, input logic last);
    int line;
    int k;
    logic [67:0] expected;
    records_accepted = records_accepted + 1;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected record %s", record_text(data, last)));
      return;
    end
    line = expected_queue.pop_front();
    k = expected_occasion.pop_front();
    expected = record_file[line];
    if (data !== expected[63:0] || last !== expected[64]) begin
      fail($sformatf("occasion %0d record %0d: got %s, expected %s", k, records_seen[k],
                     record_text(data, last), record_text(expected[63:0], expected[64])));
    end else begin
      $display("occasion %0d record %0d: %s matches", k, records_seen[k], record_text(data, last));
    end
    records_seen[k] = records_seen[k] + 1;
    if (expected[64]) begin
      last_record_cycle[k] = core_cycle;
    end
  endtask

  function automatic logic next_ready();
    case (ready_mode)
      READY_RANDOM: begin
        return ($urandom_range(99) < ready_percent);
      end
      READY_STRETCH: begin
        if (ready_low_left > 0) begin
          ready_low_left = ready_low_left - 1;
          return 1'b0;
        end
        if ($urandom_range(99) < 10) begin
          ready_low_left = $urandom_range(3000, 200);
          return 1'b0;
        end
        return 1'b1;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && detection_pending) begin
      stall_checks = stall_checks + 1;
      if (!detection_valid || {detection_last, detection_data} !== detection_held) begin
        fail($sformatf("detection changed while stalled: held %s, now valid %0b %s",
                       record_text(detection_held[63:0], detection_held[64]), detection_valid,
                       record_text(detection_data, detection_last)));
      end
    end
    detection_pending = core_rst_n && detection_valid && !detection_ready;
    detection_held = {detection_last, detection_data};
    if (powered && core_rst_n && detection_valid && detection_ready) begin
      progress_cycle = core_cycle;
      score_record(detection_data, detection_last);
    end
    detection_ready <= ready_hold ? 1'b0 : next_ready();
  end

  task automatic expect_records(input int k);
    for (int i = 0; i < record_count[k]; i++) begin
      expected_queue.push_back(record_start[k] + i);
      expected_occasion.push_back(k);
    end
  endtask

  // drop what a reset has made void
  task automatic forget_records();
    if (expected_queue.size() > 0) begin
      $display("%0d expected records dropped by the reset", expected_queue.size());
    end
    expected_queue.delete();
    expected_occasion.delete();
  endtask

  // resets

  // a port must not accept a transfer while its logic is in reset
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  int core_reset_cfg_edges = 0;

  longint reset_checks = 0;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 2) begin
      reset_checks = reset_checks + 1;
      if (tone_ready !== 1'b0) begin
        fail("s_axis_tone_tready is not low during the core reset");
      end
      if (detection_valid !== 1'b0) begin
        fail("m_axis_detection_tvalid is not low during the core reset");
      end
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    core_reset_cfg_edges = core_rst_n ? 0 : core_reset_cfg_edges + 1;
    if (cfg_reset_edges >= 2 || core_reset_cfg_edges >= 6) begin
      reset_checks = reset_checks + 1;
    end
    if (cfg_reset_edges >= 2 && cfg_ack !== 1'b0) begin
      fail("cfg_ack is not low during the register port reset");
    end
    if ((cfg_reset_edges >= 2 || core_reset_cfg_edges >= 6) && cfg_irq !== 1'b0) begin
      fail("cfg_irq is not low during a reset");
    end
  end

  task automatic reset_core(input int cycles);
    $display("core reset: asserted for %0d cycles at cycle %0d", cycles, core_cycle);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    wait_core(cycles);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
    $display("core reset: released at cycle %0d", core_cycle);
  endtask

  task automatic reset_cfg(input int cycles);
    $display("register port reset: asserted for %0d cycles at cycle %0d", cycles, cfg_cycle);
    #(cfg_period_ns * 0.3);
    cfg_rst_n = 1'b0;
    wait_cfg(cycles);
    #(cfg_period_ns * 0.4);
    cfg_rst_n = 1'b1;
    $display("register port reset: released at cycle %0d", cfg_cycle);
  endtask

  // register port host and handshake checks

  bit host_busy = 1'b0;
  longint acks_seen = 0;
  logic ack_before = 1'b0;
  logic request_before = 1'b0;
  logic [32:0] response_before;
  bit response_held = 1'b0;

  // The host drives and samples on the falling edge of cfg_clk, clear of the
  // block's rising edge, because the simulator turns delayed assignments in
  // tasks into blocking ones.
  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error, output bit aborted);
    while (host_busy) begin
      @(negedge cfg_clk);
    end
    host_busy = 1'b1;
    aborted = 1'b0;
    read_data = 32'd0;
    error = 1'b0;
    @(negedge cfg_clk);
    while (!cfg_rst_n) begin
      @(negedge cfg_clk);
    end
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;

    // wait for the acknowledge
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (cfg_ack === 1'b1) begin
        break;
      end
    end
    read_data = cfg_rdata;
    error = cfg_err;
    cfg_req = 1'b0;

    // wait for the acknowledge to fall
    if (!aborted) begin
      forever begin
        @(negedge cfg_clk);
        if (!cfg_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (cfg_ack === 1'b0) begin
          break;
        end
      end
    end
    host_busy = 1'b0;
  endtask

  // handshake rules, on values held across the rising edge
  always @(posedge cfg_clk) begin
    if (cfg_rst_n) begin
      if (cfg_ack === 1'b1 && !ack_before) begin
        acks_seen = acks_seen + 1;
        progress_cycle = core_cycle;
        if (!request_before) begin
          fail($sformatf("cfg_ack rose without a request (address %04h)", cfg_addr));
        end
      end
      if (cfg_ack === 1'b0 && ack_before && request_before) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (response_held && !(cfg_ack === 1'b1 && !ack_before) && {cfg_err, cfg_rdata} !== response_before) begin
        fail($sformatf("cfg_rdata or cfg_err changed before the next acknowledge: %0b %08h, held %0b %08h",
                       cfg_err, cfg_rdata, response_before[32], response_before[31:0]));
      end
      if (cfg_ack === 1'bx || cfg_irq === 1'bx) begin
        fail("cfg_ack or cfg_irq unknown");
      end
    end
    // read data and error hold from an acknowledge to the next one
    if (!cfg_rst_n) begin
      response_held = 1'b0;
    end else if (cfg_ack === 1'b1 && !ack_before) begin
      response_held = 1'b1;
      response_before = {cfg_err, cfg_rdata};
    end
    ack_before = cfg_rst_n && cfg_ack === 1'b1;
    request_before = cfg_req === 1'b1;
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    bit aborted;
    host_access(1'b1, address, data, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("write %04h cut by a reset", address));
    end else if (error !== expect_error) begin
      fail($sformatf("write %04h = %08h: cfg_err %0b, expected %0b", address, data, error, expect_error));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    bit aborted;
    host_access(1'b0, address, 32'd0, data, error, aborted);
    if (aborted) begin
      fail($sformatf("read %04h cut by a reset", address));
    end else if (error !== expect_error) begin
      fail($sformatf("read %04h: cfg_err %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%04h): read %08h, expected %08h under mask %08h", name, address, data, expected, mask));
    end else begin
      $display("register %s (%04h): %08h matches", name, address, data & mask);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // firmware steps

  task automatic program_settings(input int k);
    logic [47:0] item;
    $display("occasion %0d: writing %0d settings", k, setting_count[k]);
    for (int i = 0; i < setting_count[k]; i++) begin
      item = setting_file[setting_start[k] + i];
      reg_write(item[47:32], item[31:0]);
    end
  endtask

  function automatic logic [31:0] setting_value(input int k, input logic [15:0] address);
    logic [47:0] item;
    for (int i = 0; i < setting_count[k]; i++) begin
      item = setting_file[setting_start[k] + i];
      if (item[47:32] == address) begin
        return item[31:0];
      end
    end
    $fatal(1, "%s: occasion %0d does not set register %04h", case_name, k, address);
    return 32'd0;
  endfunction

  task automatic check_settings(input int k);
    logic [47:0] item;
    for (int i = 0; i < setting_count[k]; i++) begin
      item = setting_file[setting_start[k] + i];
      if (item[47:32] >= REG_CARRIER && item[47:32] <= 16'h0018) begin
        reg_check(item[47:32], 32'hffff_ffff, item[31:0], $sformatf("occasion %0d setting", k));
      end
    end
  endtask

  // wait until the sequencer has finished with a slot
  task automatic wait_slot_free(input int slot);
    logic [31:0] status;
    forever begin
      read_status(status);
      if (!status[STATUS_LOADED + slot] && !status[STATUS_IN_USE + slot]) begin
        break;
      end
      wait_cfg(16);
    end
  endtask

  task automatic write_root_word(input logic [139:0] item, input bit expect_error = 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(REG_ROOT_STAGE0 + 16'(lane), item[32*lane +: 32]);
    end
    reg_write(REG_ROOT_COMMIT, {22'd0, item[137:136], 1'b0, item[134:128]}, expect_error);
  endtask

  // commit the root words of one occasion, each slot once it is free
  task automatic load_roots(input int k);
    logic [139:0] item;
    int slot;
    int slot_before;
    slot_before = -1;
    $display("occasion %0d: loading %0d root words", k, root_count[k]);
    for (int i = 0; i < root_count[k]; i++) begin
      item = root_file[root_start[k] + i];
      slot = int'(item[137:136]);
      if (slot != slot_before) begin
        wait_slot_free(slot);
        $display("occasion %0d: slot %0d loading from cycle %0d", k, slot, core_cycle);
        slot_before = slot;
      end
      write_root_word(item);
    end
    $display("occasion %0d: roots loaded at cycle %0d", k, core_cycle);
  endtask

  task automatic start_occasion(input int k);
    $display("occasion %0d: START at cycle %0d", k, core_cycle);
    reg_write(REG_CONTROL, 32'd1);
  endtask

  // DONE may rise only once the occasion's last record has been taken
  task automatic wait_done(input int k);
    while (cfg_irq !== 1'b1) begin
      @(posedge cfg_clk);
    end
    if (records_seen[k] != record_count[k]) begin
      fail($sformatf("occasion %0d: cfg_irq rose with %0d of %0d records taken", k, records_seen[k], record_count[k]));
    end
    wait_interrupt(32'd1 << IRQ_DONE, $sformatf("occasion %0d", k));
  endtask

  // wait for the interrupt, then check and clear its causes
  task automatic wait_interrupt(input logic [31:0] expected, input string what);
    logic [31:0] status;
    while (cfg_irq !== 1'b1) begin
      @(posedge cfg_clk);
    end
    reg_read(REG_IRQ_STATUS, status);
    if (status[1:0] !== expected[1:0]) begin
      fail($sformatf("%s: IRQ_STATUS %08h, expected %08h", what, status, expected));
    end else begin
      $display("%s: IRQ_STATUS %08h matches at cycle %0d", what, status, core_cycle);
    end
    reg_write(REG_IRQ_STATUS, status);
    wait_cfg(6);
    if (cfg_irq !== 1'b0) begin
      fail($sformatf("%s: cfg_irq still high after IRQ_STATUS was cleared", what));
    end
  endtask

  task automatic check_reads(input int k);
    logic [79:0] item;
    logic [31:0] data;
    $display("occasion %0d: %0d register and bank reads", k, read_count[k]);
    for (int i = 0; i < read_count[k]; i++) begin
      item = read_file[read_start[k] + i];
      reg_read(item[79:64], data);
      if ((data & item[63:32]) !== (item[31:0] & item[63:32])) begin
        fail($sformatf("occasion %0d read %04h: got %08h, expected %08h under mask %08h",
                       k, item[79:64], data, item[31:0], item[63:32]));
      end else begin
        $display("occasion %0d read %04h: %08h matches", k, item[79:64], data & item[63:32]);
      end
    end
  endtask

  // value that reads.hex expects of a register after occasion k
  function automatic logic [31:0] expected_read(input int k, input logic [15:0] address);
    logic [79:0] item;
    for (int i = 0; i < read_count[k]; i++) begin
      item = read_file[read_start[k] + i];
      if (item[79:64] == address) begin
        return item[31:0];
      end
    end
    $fatal(1, "%s: occasion %0d has no read of %04h", case_name, k, address);
    return 32'd0;
  endfunction

  // wait for the running neighbor flags of an occasion in progress
  task automatic wait_neighbor_left(input logic [3:0] expected, input string what);
    logic [31:0] data;
    logic error;
    bit aborted;
    for (int i = 0; i < 400; i++) begin
      host_access(1'b0, REG_NEIGHBOR_LEFT, 32'd0, data, error, aborted);
      if (aborted || error !== 1'b0) begin
        fail($sformatf("%s: NEIGHBOR_LEFT read gave cfg_err %0b, aborted %0b", what, error, aborted));
        return;
      end
      if (data[3:0] === expected) begin
        $display("%s: NEIGHBOR_LEFT %08h at cycle %0d", what, data, core_cycle);
        return;
      end
      wait_cfg(16);
    end
    fail($sformatf("%s: NEIGHBOR_LEFT %08h, never %h", what, data, expected));
  endtask

  task automatic wait_busy();
    logic [31:0] status;
    forever begin
      read_status(status);
      if (status[STATUS_BUSY]) begin
        break;
      end
      wait_cfg(8);
    end
  endtask

  // reset values of the interface specification
  task automatic check_reset_values(input string what, input logic [31:0] irq_status);
    logic [15:0] address [14];
    logic [31:0] value [14];
    address = '{REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_NEIGHBOR_LEFT, REG_CARRIER,
                REG_CARRIER + 16'd1, REG_NCS, REG_CARRIER + 16'd3, REG_CARRIER + 16'd4, REG_PASS_LIMIT,
                REG_CARRIER + 16'd6, REG_CARRIER + 16'd7, REG_REBUILD_GAIN};
    value = '{32'd0, 32'd0, irq_status, 32'd0, 32'd0, 32'd0, 32'd0, 32'd13, 32'h600, 32'h1000, 32'd2, 32'h3ff, 32'd8,
              32'd39993};
    $display("%s: checking the reset values", what);
    for (int i = 0; i < 14; i++) begin
      reg_check(address[i], 32'hffff_ffff, value[i], $sformatf("reset value %s", what));
    end
  endtask

  // first and last root words of an occasion through the ROOTS window
  task automatic check_root_window(input int k);
    logic [139:0] item;
    logic [15:0] word;
    int picks [2];
    picks = '{0, root_count[k] - 1};
    foreach (picks[i]) begin
      item = root_file[root_start[k] + picks[i]];
      word = 16'(84 * int'(item[137:136]) + int'(item[134:128]));
      for (int lane = 0; lane < 4; lane++) begin
        reg_check(REG_ROOTS | (word << 2) | 16'(lane), 32'hffff_ffff, item[32 * lane +: 32],
                  $sformatf("ROOTS word %0d lane %0d", word, lane));
      end
    end
  endtask

  // refused accesses and unused bits of the register map
  task automatic check_register_rules();
    logic [31:0] data;
    $display("register rules: refused accesses");
    reg_read(16'h0009, data, 1'b1);
    if (data !== 32'd0) begin
      fail($sformatf("unlisted address read %08h with cfg_err, expected 0", data));
    end
    reg_write(16'h0100, 32'h1, 1'b1);
    reg_write(REG_ID, 32'h1, 1'b1);
    reg_write(REG_STATUS, 32'h7, 1'b1);
    reg_write(REG_NEIGHBOR_LEFT, 32'hf, 1'b1);
    reg_write(REG_RESIDUAL, 32'h1, 1'b1);
    reg_read(REG_ROOT_COMMIT, data, 1'b1);
    if (data !== 32'd0) begin
      fail($sformatf("ROOT_COMMIT read %08h with cfg_err, expected 0", data));
    end
    reg_write(REG_ROOT_COMMIT, {22'd0, 2'd3, 8'd0}, 1'b1);
    reg_write(REG_ROOT_COMMIT, {22'd0, 2'd1, 8'd84}, 1'b1);
    reg_write(REG_CARRIER, 32'd6);
    reg_write(REG_CARRIER, 32'd12, 1'b1);
    reg_check(REG_CARRIER, 32'hffff_ffff, 32'd6, "CARRIER after a refused write of 12");
    reg_write(REG_PASS_LIMIT, 32'd3);
    reg_write(REG_PASS_LIMIT, 32'd0, 1'b1);
    reg_write(REG_PASS_LIMIT, 32'd5, 1'b1);
    reg_check(REG_PASS_LIMIT, 32'hffff_ffff, 32'd3, "PASS_LIMIT after refused writes of 0 and 5");

    // registers keep only their own bits
    $display("register rules: unused bits");
    reg_write(REG_NCS, 32'hffff_ffff);
    reg_check(REG_NCS, 32'hffff_ffff, 32'h3ff, "NCS written with all ones");
    reg_write(REG_REBUILD_GAIN, 32'hffff_ffff);
    reg_check(REG_REBUILD_GAIN, 32'hffff_ffff, 32'hffff, "REBUILD_GAIN written with all ones");
    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    reg_check(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h3, "IRQ_ENABLE written with all ones");
    reg_write(REG_ROOT_STAGE0 + 16'd3, 32'ha5a5_5a5a);
    reg_check(REG_ROOT_STAGE0 + 16'd3, 32'hffff_ffff, 32'ha5a5_5a5a, "ROOT_STAGE3");
  endtask

  task automatic init_port(input logic [31:0] irq_status = 32'd0);
    reg_check(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    check_reset_values("after reset", irq_status);
    reg_write(REG_IRQ_ENABLE, 32'd3);
  endtask

  // the whole of one occasion
  task automatic run_occasion(input int k, input bit roots_first = 1'b0);
    program_settings(k);
    if (roots_first) begin
      load_roots(k);
    end
    start_occasion(k);
    expect_records(k);
    offer_tones(k);
    if (!roots_first) begin
      load_roots(k);
    end
    wait_tones();
    wait_done(k);
    check_reads(k);
    report_occasion(k);
  endtask

  task automatic report_occasion(input int k);
    $display("occasion %0d: %0d records, %0d cycles from the first tone to the last record", k,
             records_seen[k], last_record_cycle[k] - first_tone_cycle[k] + 1);
  endtask

  // assert both resets before the first clock edge, so that they fall
  task automatic power_up();
    #(core_period_ns * 0.1);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_core(8);
    wait_cfg(4);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    powered = 1'b1;
    wait_cfg(4);
    $display("both resets released at cycle %0d", core_cycle);
  endtask

  // runs

  task automatic run_workload();
    longint cycles;
    load_case("workload");
    watchdog_cycles = 200000;
    power_up();
    init_port();
    run_occasion(0, 1'b1);
    reg_check(REG_STATUS, 32'h0000_0007, 32'd0, "STATUS after the occasion");
    cycles = last_record_cycle[0] - first_tone_cycle[0] + 1;
    if (cycles > 70000) begin
      fail($sformatf("occasion took %0d cycles, over the limit of 70000", cycles));
    end
    $display("FIGURE occasion_cycles %0d", cycles);
  endtask

  task automatic run_passes();
    load_case("passes");
    watchdog_cycles = 300000;
    power_up();
    init_port();
    for (int k = 0; k < occasions; k++) begin
      run_occasion(k);
    end
    $display("passes: occasion 1 has one capture and cancel pass more than occasion 0, and took %0d cycles more",
             (last_record_cycle[1] - first_tone_cycle[1]) - (last_record_cycle[0] - first_tone_cycle[0]));
  endtask

  task automatic run_windows();
    load_case("windows");
    watchdog_cycles = 250000;
    power_up();
    init_port();
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int k = 0; k < occasions; k++) begin
      run_occasion(k);
    end
  endtask

  // next carrier's roots loaded while an occasion runs
  task automatic run_reload();
    logic [139:0] item;
    load_case("reload");
    watchdog_cycles = 250000;
    power_up();
    init_port();
    program_settings(0);
    load_roots(0);

    // a commit to a loaded slot is refused
    item = root_file[root_start[1]];
    $display("reload: commit to loaded slot %0d before the occasion", item[137:136]);
    write_root_word(item, 1'b1);

    start_occasion(0);
    expect_records(0);
    offer_tones(0);
    wait_busy();

    // a commit to the slot in use is refused
    item = root_file[root_start[1]];
    $display("reload: commit to slot %0d during the occasion", item[137:136]);
    write_root_word(item, 1'b1);

    program_settings(1);
    expect_records(1);
    offer_tones(1);
    load_roots(1);
    wait_done(0);
    report_occasion(0);
    start_occasion(1);
    wait_tones();
    wait_done(1);
    check_reads(1);
    report_occasion(1);
  endtask

  // bad packet sequences, then a good occasion after an antenna-0 restart
  task automatic run_errors();
    logic [31:0] status;
    int good;
    load_case("errors");
    good = occasions - 1;
    watchdog_cycles = 200000;
    power_up();
    init_port();

    // the first error also clears the loaded flag and START
    program_settings(good);
    load_roots(good);
    for (int k = 0; k < good; k++) begin
      $display("errors: bad sequence %0d", k);
      start_occasion(k);
      if (k == 0) begin
        reg_check(REG_STATUS, 32'h0000_0074, 32'h0000_0044, "STATUS with slot 2 loaded and START set");
        reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_DONE);
      end
      offer_tones(k);
      wait_tones();
      wait_core(64);

      // the masked error holds cfg_irq low, and a write of 0 clears nothing
      if (k == 0) begin
        reg_check(REG_IRQ_STATUS, 32'h3, 32'd1 << IRQ_PACKET_ERROR, "IRQ_STATUS with PACKET_ERROR masked");
        if (cfg_irq !== 1'b0) begin
          fail("cfg_irq high with PACKET_ERROR masked");
        end
        reg_write(REG_IRQ_STATUS, 32'd0);
        reg_write(REG_IRQ_ENABLE, 32'd3);
        wait_cfg(6);
      end
      if (cfg_irq !== 1'b1) begin
        fail($sformatf("bad sequence %0d: no interrupt 64 cycles after its last beat", k));
      end
      wait_interrupt(32'd1 << IRQ_PACKET_ERROR, $sformatf("bad sequence %0d", k));
      read_status(status);
      $display("errors: STATUS %08h after bad sequence %0d", status, k);
      if (status[STATUS_BUSY] || status[STATUS_OCCASION_READY] || status[STATUS_START]) begin
        fail($sformatf("bad sequence %0d: STATUS %08h, expected BUSY, OCCASION_READY and START clear", k, status));
      end
      if (status[STATUS_LOADED +: 3] !== 3'b000) begin
        fail($sformatf("bad sequence %0d: STATUS %08h, expected every loaded flag clear", k, status));
      end
    end

    // the restart is an error, and the good occasion then waits for START
    $display("errors: two packets cut short by an antenna-0 packet, then a good occasion");
    start_occasion(good);
    expect_records(good);
    offer_tones(good);
    wait_tones();
    wait_core(64);
    wait_interrupt(32'd1 << IRQ_PACKET_ERROR, "antenna-0 restart");
    read_status(status);
    if (!status[STATUS_OCCASION_READY] || status[STATUS_START] || status[STATUS_BUSY]) begin
      fail($sformatf("after the restart: STATUS %08h, expected OCCASION_READY alone", status));
    end else begin
      $display("errors: STATUS %08h, the good occasion waits for START", status);
    end
    program_settings(good);
    load_roots(good);
    start_occasion(good);
    wait_done(good);
    check_reads(good);
    report_occasion(good);
  endtask

  // every per-occasion register rewritten while an occasion runs
  task automatic run_shadows();
    logic [47:0] item;
    load_case("shadows");
    watchdog_cycles = 250000;
    power_up();
    init_port();
    program_settings(0);
    load_roots(0);
    start_occasion(0);
    expect_records(0);
    offer_tones(0);
    wait_busy();

    // spread the writes over the occasion
    for (int i = 0; i < setting_count[1]; i++) begin
      item = setting_file[setting_start[1] + i];
      wait_core(3000);
      $display("shadows: writing %04h = %08h at cycle %0d", item[47:32], item[31:0], core_cycle);
      reg_write(item[47:32], item[31:0]);
    end
    check_settings(1);
    wait_done(0);
    check_reads(0);
    report_occasion(0);

    load_roots(1);
    start_occasion(1);
    expect_records(1);
    offer_tones(1);
    wait_tones();
    wait_done(1);
    check_reads(1);
    report_occasion(1);
  endtask

  // a register access in the first cycle after a reset ends
  task automatic access_after_reset(input string what);
    logic [31:0] data;
    logic error;
    bit aborted;
    host_access(1'b0, REG_ID, 32'd0, data, error, aborted);
    if (aborted || error !== 1'b0 || data !== ID_VALUE) begin
      fail($sformatf("%s: first access read ID %08h err %0b", what, data, error));
    end else begin
      $display("%s: first access read ID %08h", what, data);
    end
  endtask

  // an access in flight as the core reset asserts ends once
  task automatic access_across_reset(input string what);
    logic [31:0] data;
    logic error;
    bit aborted;
    host_access(1'b0, REG_STATUS, 32'd0, data, error, aborted);
    if (aborted || (error === 1'b1 && data !== 32'd0) || $isunknown(error)) begin
      fail($sformatf("%s: access across the reset gave %08h err %0b", what, data, error));
    end else begin
      $display("%s: access across the reset ended with err %0b, data %08h", what, error, data);
    end
  endtask

  task automatic reset_core_held();
    reset_core(40);
    forget_records();
  endtask

  // NEIGHBOR_LEFT in an access raised during the core reset
  task automatic neighbor_left_after_reset(input string what);
    logic [31:0] data;
    logic error;
    bit aborted;
    host_access(1'b0, REG_NEIGHBOR_LEFT, 32'd0, data, error, aborted);
    if (aborted || error !== 1'b0 || data !== 32'd0) begin
      fail($sformatf("%s: first access read NEIGHBOR_LEFT %08h err %0b, expected 0", what, data, error));
    end else begin
      $display("%s: first access read NEIGHBOR_LEFT %08h", what, data);
    end
  endtask

  // core reset mid-packet, with the FIFO full, mid-occasion, and with the neighbor flags set
  task automatic run_core_reset();
    logic [31:0] last_flags;
    logic [31:0] running_flags;
    load_case("core_reset");
    watchdog_cycles = 500000;
    power_up();
    init_port();

    // mid-packet, the front end going on with the cut occasion
    program_settings(0);
    start_occasion(0);
    offer_tones(0);
    while (tone_queue.size() > tone_count[0] - (BEATS + 400)) begin
      @(posedge core_clk);
    end
    $display("core reset at beat 400 of antenna 1");
    reset_core_held();
    fork
      access_after_reset("core reset mid-packet");
    join_none
    wait_tones();
    wait_cfg(16);
    init_port(32'd1 << IRQ_PACKET_ERROR);
    wait_interrupt(32'd1 << IRQ_PACKET_ERROR, "rest of the cut packet");

    // detection FIFO full under backpressure, and an access in flight
    ready_hold = 1'b1;
    run_occasion_start(1);
    while (detection_valid !== 1'b1) begin
      @(posedge core_clk);
    end
    wait_core(4000);
    $display("core reset with the detection FIFO full under backpressure");
    fork
      access_across_reset("FIFO full");
      begin
        wait (cfg_req === 1'b1);
        @(posedge cfg_clk);
        reset_core_held();
      end
    join
    ready_hold = 1'b0;
    wait_core(2000);
    if (records_accepted != 0) begin
      fail($sformatf("%0d records left the block after the reset", records_accepted));
    end else begin
      $display("core reset with the FIFO full: no record after the reset");
    end
    init_port();

    // mid-occasion, an access raised during the reset
    run_occasion_start(2);
    wait_tones();
    wait_core(15000);
    $display("core reset mid-occasion at cycle %0d", core_cycle);
    fork
      reset_core_held();
      begin
        wait_cfg(2);
        access_after_reset("access raised during the core reset");
      end
    join
    wait_core(200);
    init_port();

    // a good occasion
    run_occasion(3);

    // flags of a finished occasion, then the running ones of the next, cut by a reset
    run_occasion(4);
    run_occasion_start(5);
    wait_tones();
    wait_busy();
    last_flags = expected_read(4, REG_NEIGHBOR_LEFT);
    running_flags = expected_read(5, REG_NEIGHBOR_LEFT);
    wait_neighbor_left({2'b00, last_flags[1:0]}, "running flags cleared at the start");
    wait_neighbor_left({running_flags[3:2], last_flags[1:0]}, "running flags set by the slot 0 search");
    $display("core reset with the neighbor flags set at cycle %0d", core_cycle);
    fork
      reset_core_held();
      begin
        wait_cfg(2);
        neighbor_left_after_reset("access raised during the core reset");
      end
    join
    wait_core(200);
    init_port();
  endtask

  task automatic run_occasion_start(input int k);
    program_settings(k);
    load_roots(k);
    start_occasion(k);
    expect_records(k);
    offer_tones(k);
  endtask

  // Register port reset during an access while an occasion comes in. The
  // accesses go to the root staging registers, which the occasion does not
  // use, so that a cut write that did land cannot change its records.
  task automatic run_cfg_reset();
    logic [31:0] data;
    logic [31:0] stage0;
    logic [31:0] stage1;
    logic [31:0] flags;
    logic error;
    bit aborted;
    load_case("cfg_reset");
    watchdog_cycles = 250000;
    power_up();
    init_port();
    run_occasion_start(0);
    reg_read(REG_ROOT_STAGE0, stage0);
    reg_read(REG_ROOT_STAGE0 + 16'd1, stage1);
    while (tone_queue.size() > tone_count[0] / 2) begin
      @(posedge core_clk);
    end

    // cut a write of ROOT_STAGE0
    $display("cfg reset: cutting a write of ROOT_STAGE0 at tone %0d", tones_accepted);
    fork
      begin
        host_access(1'b1, REG_ROOT_STAGE0, 32'haaaa_5555, data, error, aborted);
        $display("cfg reset: the cut access ended, aborted %0b", aborted);
      end
      begin
        wait (cfg_req === 1'b1);
        @(posedge cfg_clk);
        reset_cfg(5);
      end
    join

    // the first request after the reset is refused and not performed
    host_access(1'b1, REG_ROOT_STAGE0 + 16'd1, 32'h1234_5678, data, error, aborted);
    if (aborted || error !== 1'b1 || data !== 32'd0) begin
      fail($sformatf("first write after the reset: err %0b data %08h, expected cfg_err and 0", error, data));
    end else begin
      $display("cfg reset: first write after the reset refused with cfg_err");
    end
    reg_check(REG_ROOT_STAGE0 + 16'd1, 32'hffff_ffff, stage1, "ROOT_STAGE1 kept, the refused write not performed");
    reg_read(REG_ROOT_STAGE0, data);
    if (data !== stage0 && data !== 32'haaaa_5555) begin
      fail($sformatf("ROOT_STAGE0 %08h after the cut write, expected %08h or aaaa5555", data, stage0));
    end else begin
      $display("cfg reset: ROOT_STAGE0 %08h after the cut write", data);
    end

    // neither a replayed nor a stale access may appear later
    reg_write(REG_ROOT_STAGE0, 32'h2222_2222);
    reg_write(REG_ROOT_STAGE0 + 16'd1, 32'h3333_3333);
    wait_cfg(64);
    reg_check(REG_ROOT_STAGE0, 32'hffff_ffff, 32'h2222_2222, "ROOT_STAGE0");
    reg_check(REG_ROOT_STAGE0 + 16'd1, 32'hffff_ffff, 32'h3333_3333, "ROOT_STAGE1");
    reg_check(REG_IRQ_ENABLE, 32'h0000_0003, 32'd3, "IRQ_ENABLE kept by the core");

    wait_tones();
    wait_done(0);
    check_reads(0);
    report_occasion(0);

    // flags on both slots, then a register port reset alone
    run_occasion(1);
    flags = expected_read(1, REG_NEIGHBOR_LEFT);
    reset_cfg(5);
    wait_cfg(4);
    reg_check(REG_NEIGHBOR_LEFT, 32'hf, flags, "NEIGHBOR_LEFT kept across the register port reset");
  endtask

  // Occasions k and k + 1 back to back. The records of k are held until START
  // and the tones of k + 1 wait, so k + 1 starts in the cycle after the DONE of k.
  task automatic run_back_to_back(input int k);
    logic [31:0] status;
    logic [31:0] flags;
    ready_hold = 1'b1;
    program_settings(k);
    start_occasion(k);
    expect_records(k);
    expect_records(k + 1);
    offer_tones(k);
    offer_tones(k + 1);
    load_roots(k);
    wait_busy();
    program_settings(k + 1);
    start_occasion(k + 1);
    load_roots(k + 1);
    wait_tones();

    // release the records once the next occasion waits for them alone
    read_status(status);
    if (status[2:0] !== 3'b111 || records_seen[k] != 0 || detection_valid !== 1'b1) begin
      fail($sformatf("back to back: STATUS %08h, %0d records taken, tvalid %0b before the release", status,
                     records_seen[k], detection_valid));
    end else begin
      $display("back to back: STATUS %08h, records of occasion %0d held at cycle %0d", status, k, core_cycle);
    end
    ready_hold = 1'b0;
    wait_done(k);

    // Occasion k + 1 leaves no peaks, so its running flags read 0 once it has started.
    flags = expected_read(k, REG_NEIGHBOR_LEFT) & 32'h3;
    reg_check(REG_NEIGHBOR_LEFT, 32'hf, flags, "NEIGHBOR_LEFT after the first DONE");
    reg_check(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY of the next occasion");
    report_occasion(k);
    wait_done(k + 1);
    check_reads(k + 1);
    report_occasion(k + 1);
  endtask

  task automatic run_backpressure();
    load_case("backpressure");
    watchdog_cycles = 250000;
    power_up();
    init_port();
    tone_gap_percent = 30;
    ready_mode = READY_STRETCH;
    for (int k = 0; k < 2; k++) begin
      run_occasion(k);
    end
    run_back_to_back(2);
  endtask

  // The saturation occasions, then the time-domain occasions on the same power-up, so that
  // the mirror preambles built from the time-domain sequences are also in the twelve runs
  // that sign-off simulates on the RTL and both netlists. Each case keeps every check of
  // its own run; the time-domain occasions load their own settings and root slots.
  task automatic run_saturation();
    load_case("saturation");
    watchdog_cycles = 400000;
    power_up();
    init_port();
    for (int k = 0; k < occasions; k++) begin
      run_occasion(k);
    end
    wait_core(200);
    if (expected_queue.size() != 0) begin
      fail($sformatf("saturation: %0d expected records never arrived", expected_queue.size()));
    end
    load_case("time_domain");
    for (int k = 0; k < occasions; k++) begin
      run_occasion(k);
    end
  endtask

  task automatic run_no_neighbors();
    logic [31:0] data;
    load_case("no_neighbors");
    watchdog_cycles = 150000;
    power_up();
    init_port();
    check_register_rules();
    run_occasion(0);
    check_root_window(0);

    // a window read while the engine is busy is refused
    program_settings(1);
    start_occasion(1);
    expect_records(1);
    offer_tones(1);
    load_roots(1);
    wait_busy();
    reg_read(REG_RESIDUAL, data, 1'b1);
    if (data !== 32'd0) begin
      fail($sformatf("RESIDUAL read while busy gave %08h with cfg_err, expected 0", data));
    end
    reg_read(REG_PROFILE, data, 1'b1);
    reg_read(REG_ROOTS, data, 1'b1);
    wait_done(1);
    check_reads(1);
    report_occasion(1);

    // run the further occasions of the case
    for (int k = 2; k < occasions; k++) begin
      run_occasion(k);
    end
  endtask

  // an occasion waiting for START holds off the next one
  task automatic run_start_wait();
    longint accepted;
    logic [31:0] status;
    load_case("start_wait");
    watchdog_cycles = 250000;
    power_up();
    init_port();
    program_settings(0);
    load_roots(0);
    expect_records(0);
    offer_tones(0);
    while (tone_queue.size() > 0) begin
      @(posedge core_clk);
    end
    wait_core(16);
    read_status(status);
    if (!status[STATUS_OCCASION_READY] || status[STATUS_BUSY]) begin
      fail($sformatf("STATUS %08h: occasion 0 is not waiting for START", status));
    end

    // offer the next occasion and see it held off
    accepted = tones_accepted;
    offer_tones(1);
    wait_core(8000);
    if (tones_accepted != accepted) begin
      fail($sformatf("%0d tones of occasion 1 accepted before occasion 0 was started", tones_accepted - accepted));
    end else begin
      $display("start_wait: no tone of occasion 1 accepted in 8000 cycles while occasion 0 waits");
    end
    start_occasion(0);
    wait_busy();
    program_settings(1);
    load_roots(1);
    expect_records(1);
    wait_done(0);
    report_occasion(0);
    wait_tones();
    start_occasion(1);
    wait_done(1);
    check_reads(1);
    report_occasion(1);
  endtask

  // mirror preambles from the time-domain root sequence
  task automatic run_time_domain();
    load_case("time_domain");
    watchdog_cycles = 200000;
    power_up();
    init_port();
    for (int k = 0; k < occasions; k++) begin
      run_occasion(k);
    end
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.941;
    end
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) begin
      cfg_period_ns = 4.0;
    end
    case_name = test_name;
    void'($urandom(seed));
    split_period(core_period_ns, core_high_ns, core_low_ns);
    split_period(cfg_period_ns, cfg_high_ns, cfg_low_ns);
    $display("run %s: core_clk %0.3f ns, cfg_clk %0.3f ns, seed %0d", test_name, core_period_ns, cfg_period_ns, seed);

    fork
      run_core_clock();
      run_cfg_clock();
    join_none

    case (test_name)
      "workload": run_workload();
      "passes": run_passes();
      "windows": run_windows();
      "reload": run_reload();
      "errors": run_errors();
      "shadows": run_shadows();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "backpressure": run_backpressure();
      "saturation": run_saturation();
      "no_neighbors": run_no_neighbors();
      "start_wait": run_start_wait();
      "time_domain": run_time_domain();
      default: $fatal(1, "unknown run %s", test_name);
    endcase

    // nothing may be left over
    wait_core(200);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d expected records never arrived", expected_queue.size()));
    end
    if (tone_queue.size() != 0) begin
      fail($sformatf("%0d tones never accepted", tone_queue.size()));
    end
    $display("run %s: %0d tones, %0d records, %0d register accesses, %0d core cycles",
             test_name, tones_accepted, records_accepted, acks_seen, core_cycle);
    $display("run %s: checked tready after %0d last beats, %0d stalled detection cycles, %0d reset edges",
             test_name, last_checks, stall_checks, reset_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
