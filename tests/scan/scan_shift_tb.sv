// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam int PROGRESS = 500;

  // The register clock rises 2 ns behind the core clock, so that a crossing without a
  // working lockup latch loses a bit.
  localparam realtime CFG_LAG = 2.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire cfg_ack;
  wire cfg_err;
  wire cfg_irq;
  wire [31:0] cfg_rdata;
  wire m_axis_detection_tlast;
  wire m_axis_detection_tvalid;
  wire [63:0] m_axis_detection_tdata;
  wire s_axis_tone_tready;

  guava_prach dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'h0000),
    .cfg_wdata(32'h0000_0000),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_irq(cfg_irq),
    .cfg_rdata(cfg_rdata),
    .s_axis_tone_tvalid(1'b0),
    .s_axis_tone_tlast(1'b0),
    .s_axis_tone_tdata(32'h0000_0000),
    .s_axis_tone_tuser(2'b00),
    .s_axis_tone_tready(s_axis_tone_tready),
    .m_axis_detection_tready(1'b0),
    .m_axis_detection_tvalid(m_axis_detection_tvalid),
    .m_axis_detection_tlast(m_axis_detection_tlast),
    .m_axis_detection_tdata(m_axis_detection_tdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: give +stimulus=FILE +response=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles out of range", cycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan shift: cannot write %s", response_file);
    end
    $display("scan shift: %0d cycles, scan enable high, resets released", cycles);

    // Shift one bit a cycle. Edge k comes at the start of cycle k, from cycle 1 on.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        core_clk = 1'b1;
      end
      #(CFG_LAG);
      if (cycle > 0) begin
        cfg_clk = 1'b1;
      end
      #(4.0 - CFG_LAG);
      scan_in = stimulus[cycle];
      #1.0;
      core_clk = 1'b0;
      #(CFG_LAG);
      cfg_clk = 1'b0;
      #(4.0 - CFG_LAG);
      $fdisplay(response, "%b", scan_out);
      #1.0;
      if (cycle % PROGRESS == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    $fclose(response);
    $display("scan shift: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
