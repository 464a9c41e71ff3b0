// Four-state check of the control outputs

module xcheck_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic        tone_valid = 1'b0;
  wire         tone_ready;
  logic [31:0] tone_data = 32'd0;
  logic [1:0]  tone_antenna = 2'd0;
  logic        tone_last = 1'b0;
  wire         detection_valid;
  logic        detection_ready = 1'b1;
  wire  [63:0] detection_data;
  wire         detection_last;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = 16'd0;
  logic [31:0] cfg_wdata = 32'd0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_err;
  wire         cfg_irq;
  wire  [7:0]  scan_out;

  bit checking = 1'b0;
  int errors = 0;
  int checks = 0;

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
    .scan_en                 (1'b0),
    .scan_in                 (8'd0),
    .scan_out                (scan_out)
  );

  // clocks at the specification's periods
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always begin
    #2.0 cfg_clk = 1'b1;
    #2.0 cfg_clk = 1'b0;
  end

  // check every edge once the resets have acted
  always @(posedge core_clk) begin
    if (checking) begin
      checks = checks + 1;
      if ($isunknown({tone_ready, detection_valid, detection_last})) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $error("core outputs unknown at %0.3f ns: tready %b, detection tvalid %b tlast %b", $realtime,
                 tone_ready, detection_valid, detection_last);
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      checks = checks + 1;
      if ($isunknown({cfg_ack, cfg_err, cfg_irq})) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $error("register outputs unknown at %0.3f ns: cfg_ack %b, cfg_err %b, cfg_irq %b", $realtime,
                 cfg_ack, cfg_err, cfg_irq);
        end
      end
    end
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    for (int i = 0; i < 64 && cfg_ack !== 1'b1; i++) begin
      @(posedge cfg_clk);
    end
    if (cfg_ack !== 1'b1) begin
      errors = errors + 1;
      $error("no acknowledge for address %04h", address);
    end
    $display("xcheck: %s %04h gave %08h, err %b", write ? "write" : "read", address, cfg_rdata, cfg_err);
    cfg_req <= 1'b0;
    for (int i = 0; i < 64 && cfg_ack !== 1'b0; i++) begin
      @(posedge cfg_clk);
    end
  endtask

  initial begin
    // both resets from power-up, before the first clock edge
    $display("xcheck: resets asserted");
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    $display("xcheck: checking from %0t", $time);
    repeat (4) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released");

    // idle, then a few accesses
    repeat (300) @(posedge core_clk);
    access(1'b0, 16'h0000, 32'd0);
    access(1'b1, 16'h0004, 32'd3);
    access(1'b0, 16'h0002, 32'd0);
    access(1'b0, 16'h7fff, 32'd0);

    // each reset alone
    $display("xcheck: core reset alone");
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    $display("xcheck: register port reset alone");
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    access(1'b0, 16'h0002, 32'd0);
    repeat (100) @(posedge core_clk);

    $display("xcheck: %0d edges checked, %0d with unknown outputs", checks, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
