// Register port bridge unit test

module bridge_tb;

  localparam integer TIMEOUT = 400000;
  localparam integer ACK_LIMIT = 400;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  always #0.4705 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #2 cfg_clk = ~cfg_clk;
  end

  reg         core_rst_n = 1'b0;
  reg         cfg_rst_n = 1'b0;
  reg         scan_enable = 1'b0;
  reg         cfg_req = 1'b0;
  reg         cfg_we = 1'b0;
  reg  [15:0] cfg_addr = 16'd0;
  reg  [31:0] cfg_wdata = 32'd0;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire        cfg_err;
  wire        cfg_irq;
  wire        access_request;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_write_data;
  reg         access_done = 1'b0;
  reg  [31:0] access_read_data = 32'd0;
  reg         access_error = 1'b0;
  reg         core_irq = 1'b0;

  // reset synchronizers as the top level has them
  wire core_reset;
  wire cfg_reset;
  wire cfg_reset_in_core;
  wire core_reset_in_cfg;

  guava_reset_sync u_core_reset_sync (
    .clock      (core_clk),
    .reset_in_n (core_rst_n),
    .reset_out  (core_reset)
  );

  guava_reset_sync u_cfg_reset_sync (
    .clock      (cfg_clk),
    .reset_in_n (cfg_rst_n),
    .reset_out  (cfg_reset)
  );

  guava_reset_sync u_cfg_reset_to_core (
    .clock      (core_clk),
    .reset_in_n (cfg_rst_n),
    .reset_out  (cfg_reset_in_core)
  );

  guava_reset_sync u_core_reset_to_cfg (
    .clock      (cfg_clk),
    .reset_in_n (core_rst_n),
    .reset_out  (core_reset_in_cfg)
  );

  guava_bridge dut (
    .cfg_clock         (cfg_clk),
    .cfg_reset         (cfg_reset),
    .core_reset_in_cfg (core_reset_in_cfg),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_err           (cfg_err),
    .cfg_irq           (cfg_irq),
    .core_clock        (core_clk),
    .core_reset        (core_reset),
    .cfg_reset_in_core (cfg_reset_in_core),
    .scan_enable       (scan_enable),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .core_irq          (core_irq)
  );

  integer errors = 0;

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

  // core side: a register file of 64 words with a chosen latency
  reg [31:0] memory [0:63];
  integer    performed [0:255];
  integer    latency = -1;
  integer    slow = 0;
  integer    requests = 0;
  reg        held_write;
  reg [15:0] held_address;
  reg [31:0] held_data;

  always @(posedge core_clk) begin
    access_done <= 1'b0;
    if (core_reset) begin
      latency = -1;
      access_error <= 1'b0;
    end else if (access_request) begin
      if (latency >= 0) begin
        fail("access request while the core is busy");
      end
      if (cfg_reset_in_core) begin
        fail("access request during the register port reset");
      end
      held_write = access_write;
      held_address = access_address;
      held_data = access_write_data;
      latency = (slow != 0) ? slow : $urandom % 6;
      requests = requests + 1;
    end else if (latency == 0) begin
      if (held_write & ~held_address[15]) begin
        memory[held_address[5:0]] = held_data;
        performed[held_data[7:0]] = performed[held_data[7:0]] + 1;
      end
      access_read_data <= held_write ? 32'd0 : memory[held_address[5:0]];
      access_error <= held_address[15];
      access_done <= 1'b1;
      latency = -1;
    end else if (latency > 0) begin
      latency = latency - 1;
    end
  end

  // the four-phase handshake
  always @(posedge cfg_clk) begin
    if (cfg_reset & cfg_ack) begin
      fail("cfg_ack high during the register port reset");
    end
    if ((cfg_reset | core_reset_in_cfg) & cfg_irq) begin
      fail("cfg_irq high during a reset");
    end
  end

  reg [31:0] model [0:63];
  reg [31:0] host_data;
  reg        host_error;
  integer    tag = 0;

  // raise a request and hold it until the acknowledge
  task automatic host_raise(input reg write, input reg [15:0] address, input reg [31:0] data);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  task automatic host_finish(output reg [31:0] data, output reg error);
    integer cycles;
    cycles = 0;
    while (!cfg_ack) begin
      @(negedge cfg_clk);
      cycles = cycles + 1;
      if (cycles > ACK_LIMIT) begin
        fail("no cfg_ack");
        break;
      end
    end
    data = cfg_rdata;
    error = cfg_err;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
      cycles = cycles + 1;
      if (cycles > 4) begin
        fail("cfg_ack stays high after cfg_req fell");
        break;
      end
    end
  endtask

  // A write carries a tag in its low byte, so that repeats can be counted.
  task automatic host_write(input reg [15:0] address, output reg error);
    reg [31:0] data;
    tag = tag + 1;
    data = {$urandom, 8'd0} | tag[7:0];
    performed[tag[7:0]] = 0;
    host_raise(1'b1, address, data);
    host_finish(host_data, error);
    if (!error && !address[15]) begin
      model[address[5:0]] = data;
    end
  endtask

  task automatic check_tag(input string name, input integer expected);
    if (performed[tag[7:0]] != expected) begin
      fail($sformatf("%s: write performed %0d times, expected %0d", name, performed[tag[7:0]], expected));
    end
  endtask

  task automatic check_read(input string name, input reg [5:0] address);
    host_raise(1'b0, {10'd0, address}, 32'd0);
    host_finish(host_data, host_error);
    if (host_error || host_data !== model[address]) begin
      fail($sformatf("%s: read %0d got %h error %b, expected %h", name, address, host_data, host_error,
                     model[address]));
    end
  endtask

  task automatic core_reset_pulse(input integer cycles);
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input integer cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  integer index;
  integer aborted = 0;
  integer requests_before;
  reg     error_flag;
  reg [15:0] address;

  initial begin
    for (index = 0; index < 64; index = index + 1) begin
      memory[index] = 32'd0;
      model[index] = 32'd0;
    end
    repeat (3) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    $display("bridge: random accesses");
    requests_before = requests;
    for (index = 0; index < 300; index = index + 1) begin
      address = {($urandom % 8) == 0, 9'd0, 6'($urandom)};
      if ($urandom % 2) begin
        host_write(address, error_flag);
        if (error_flag !== address[15]) begin
          fail($sformatf("write %h: error %b", address, error_flag));
        end
        check_tag("random", address[15] ? 0 : 1);
      end else begin
        host_raise(1'b0, address, 32'd0);
        host_finish(host_data, host_error);
        if (host_error !== address[15] || (!address[15] && host_data !== model[address[5:0]])) begin
          fail($sformatf("read %h: %h error %b, expected %h", address, host_data, host_error, model[address[5:0]]));
        end
      end
    end
    if (requests - requests_before != 300) begin
      fail($sformatf("%0d core accesses for 300 requests", requests - requests_before));
    end

    $display("bridge: interrupt crossing");
    @(negedge core_clk);
    core_irq = 1'b1;
    repeat (4) @(negedge cfg_clk);
    if (!cfg_irq) begin
      fail("cfg_irq did not follow core_irq");
    end
    @(negedge core_clk);
    core_irq = 1'b0;
    repeat (4) @(negedge cfg_clk);
    if (cfg_irq) begin
      fail("cfg_irq stayed high");
    end

    $display("bridge: interrupt during each reset");
    @(negedge core_clk);
    core_irq = 1'b1;
    repeat (4) @(negedge cfg_clk);
    cfg_reset_pulse(4);
    repeat (4) @(negedge cfg_clk);
    if (!cfg_irq) begin
      fail("cfg_irq did not return after the register port reset");
    end
    core_reset_pulse(4);
    repeat (4) @(negedge cfg_clk);
    if (!cfg_irq) begin
      fail("cfg_irq did not return after the core reset");
    end
    @(negedge core_clk);
    core_irq = 1'b0;
    repeat (4) @(negedge cfg_clk);

    $display("bridge: core reset while the core performs a write");
    slow = 200;
    tag = tag + 1;
    performed[tag[7:0]] = 0;
    requests_before = requests;
    host_raise(1'b1, 16'd5, {24'hc0ffee, tag[7:0]});
    while (requests == requests_before) @(negedge core_clk);
    core_reset_pulse(4);
    host_finish(host_data, host_error);
    if (!host_error) begin
      fail("interrupted write acknowledged without cfg_err");
    end
    slow = 0;
    repeat (300) @(negedge core_clk);
    check_tag("core reset", 0);
    check_read("after core reset", 6'd5);

    $display("bridge: core reset as the request is raised");
    for (index = 0; index < 16; index = index + 1) begin
      tag = tag + 1;
      performed[tag[7:0]] = 0;
      host_raise(1'b1, 16'd9, {24'h5eed00, tag[7:0]});
      repeat (index % 4) @(negedge core_clk);
      core_reset_pulse(3 + index % 3);
      host_finish(host_data, host_error);
      repeat (300) @(negedge core_clk);
      if (host_error) begin
        aborted = aborted + 1;
        check_tag("reset at request", 0);
      end else begin
        check_tag("reset at request", 1);
        model[9] = {24'h5eed00, tag[7:0]};
      end
      check_read("after reset at request", 6'd9);
    end

    $display("bridge: %0d of 16 requests met by a core reset ended with cfg_err", aborted);

    $display("bridge: core reset of two core cycles around the raising of a request");
    aborted = 0;
    for (index = 0; index < 24; index = index + 1) begin
      tag = tag + 1;
      performed[tag[7:0]] = 0;
      host_raise(1'b1, 16'd10, {24'h5a0700, tag[7:0]});
      repeat (index) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (2) @(negedge core_clk);
      core_rst_n = 1'b1;
      host_finish(host_data, host_error);
      repeat (300) @(negedge core_clk);
      if (host_error) begin
        aborted = aborted + 1;
        check_tag("short reset", 0);
      end else begin
        check_tag("short reset", 1);
        model[10] = {24'h5a0700, tag[7:0]};
      end
      check_read("after short reset", 6'd10);
    end
    $display("bridge: %0d of 24 requests met by a short core reset ended with cfg_err", aborted);

    $display("bridge: request raised during a core reset");
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    repeat (5) @(negedge cfg_clk);
    tag = tag + 1;
    performed[tag[7:0]] = 0;
    host_raise(1'b1, 16'd11, {24'h0dd000, tag[7:0]});
    repeat (15) begin
      @(negedge cfg_clk);
      if (cfg_ack) begin
        fail("request acknowledged during the core reset");
      end
    end
    core_rst_n = 1'b1;
    host_finish(host_data, host_error);
    if (host_error) begin
      fail("request made during a core reset returned cfg_err");
    end
    check_tag("during core reset", 1);
    model[11] = {24'h0dd000, tag[7:0]};
    check_read("during core reset", 6'd11);

    $display("bridge: request in the first cycle after a core reset");
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    tag = tag + 1;
    performed[tag[7:0]] = 0;
    core_rst_n = 1'b1;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 16'd12;
    cfg_wdata = {24'hf1f100, tag[7:0]};
    host_finish(host_data, host_error);
    if (host_error) begin
      fail("first request after a core reset returned cfg_err");
    end
    check_tag("first after core reset", 1);
    model[12] = {24'hf1f100, tag[7:0]};
    check_read("first after core reset", 6'd12);

    $display("bridge: core reset during the acknowledge");
    host_raise(1'b0, 16'd12, 32'd0);
    while (!cfg_ack) @(negedge cfg_clk);
    core_reset_pulse(4);
    if (!cfg_ack || cfg_err || cfg_rdata !== model[12]) begin
      fail("acknowledge changed by a core reset");
    end
    host_finish(host_data, host_error);
    repeat (10) @(negedge cfg_clk);

    $display("bridge: register port reset while the core performs a write");
    slow = 200;
    tag = tag + 1;
    performed[tag[7:0]] = 0;
    requests_before = requests;
    host_raise(1'b1, 16'd20, {24'hbead00, tag[7:0]});
    while (requests == requests_before) @(negedge core_clk);
    cfg_reset_pulse(4);
    host_finish(host_data, host_error);
    if (!host_error) begin
      fail("request held through a register port reset acknowledged without cfg_err");
    end
    repeat (400) @(negedge core_clk);
    check_tag("cfg reset", 1);
    model[20] = {24'hbead00, tag[7:0]};
    slow = 0;
    requests_before = requests;
    check_read("after cfg reset", 6'd20);
    if (requests - requests_before != 1) begin
      fail("access repeated after a register port reset");
    end

    $display("bridge: request in the first cycle after a register port reset");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    tag = tag + 1;
    performed[tag[7:0]] = 0;
    cfg_rst_n = 1'b1;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 16'd21;
    cfg_wdata = {24'h1a1a00, tag[7:0]};
    host_finish(host_data, host_error);
    if (!host_error) begin
      fail("first request after a register port reset returned no cfg_err");
    end
    repeat (300) @(negedge core_clk);
    check_tag("first after cfg reset", 0);
    check_read("first after cfg reset", 6'd21);

    $display("bridge: both resets together");
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    host_write(16'd30, error_flag);
    if (error_flag) begin
      fail("write after both resets returned cfg_err");
    end
    check_tag("both resets", 1);
    check_read("both resets", 6'd30);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
