// Register port clock-domain bridge

module guava_bridge (
  input  wire        cfg_clock,
  input  wire        cfg_reset,
  input  wire        core_reset_in_cfg,
  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [15:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  output wire        cfg_err,
  output wire        cfg_irq,

  input  wire        core_clock,
  input  wire        core_reset,
  input  wire        cfg_reset_in_core,
  input  wire        scan_enable,
  output reg         access_request,
  output wire        access_write,
  output wire [15:0] access_address,
  output wire [31:0] access_write_data,
  input  wire        access_done,
  input  wire [31:0] access_read_data,
  input  wire        access_error,
  input  wire        core_irq
);

  // cfg_clk side
  reg        host_busy;
  reg        host_ack;
  reg        host_orphan;
  reg        host_error;
  reg [31:0] host_read_data;
  reg        request_toggle;
  reg        return_seen;
  reg        hold_write;
  reg [15:0] hold_address;
  reg [31:0] hold_data;

  // core_clk side
  reg        request_seen;
  reg        return_toggle;
  reg        outstanding;
  reg        answer;

  wire return_level;
  wire request_level;
  wire core_down;
  wire irq_level;

  // synchronizers into cfg_clk
  guava_sync u_return_sync (
    .clock    (cfg_clock),
    .reset    (cfg_reset),
    .data_in  (return_toggle),
    .data_out (return_level)
  );

  guava_sync u_core_down_sync (
    .clock    (cfg_clock),
    .reset    (cfg_reset),
    .data_in  (core_reset_in_cfg),
    .data_out (core_down)
  );

  guava_sync u_irq_sync (
    .clock    (cfg_clock),
    .reset    (cfg_reset | core_reset_in_cfg),
    .data_in  (core_irq),
    .data_out (irq_level)
  );

  // synchronizer into core_clk
  guava_sync u_request_sync (
    .clock    (core_clock),
    .reset    (cfg_reset_in_core),
    .data_in  (request_toggle),
    .data_out (request_level)
  );

  // host handshake
  wire host_wait = host_busy & ~host_ack;
  wire accept = ~host_busy & cfg_req & ~core_reset_in_cfg & ~core_down;
  wire returned = host_wait & (return_level != return_seen);
  wire abort = host_wait & ~returned & (host_orphan | core_down);
  wire result_load = returned | (abort & cfg_req);

  // cfg_clk gates
  wire host_enable = cfg_reset | cfg_req | host_busy | (return_level != return_seen);
  wire host_clock;
  wire hold_clock;
  wire result_clock;

  guava_clock_gate u_host_gate (
    .clock       (cfg_clock),
    .enable      (host_enable),
    .scan_enable (scan_enable),
    .gated_clock (host_clock)
  );

  guava_clock_gate u_hold_gate (
    .clock       (cfg_clock),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clock (hold_clock)
  );

  guava_clock_gate u_result_gate (
    .clock       (cfg_clock),
    .enable      (result_load),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  // The bridge leaves reset waiting, so a request still high from before the reset is answered with an error.
  always @(posedge host_clock) begin
    if (cfg_reset) begin
      host_busy <= 1'b1;
      host_ack <= 1'b0;
      host_orphan <= 1'b1;
      host_error <= 1'b0;
      request_toggle <= 1'b0;
      return_seen <= 1'b0;
    end else begin
      return_seen <= return_level;

      if (accept) begin
        host_busy <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (returned) begin
        host_ack <= 1'b1;
        host_error <= access_error;
      end else if (abort) begin
        host_orphan <= 1'b0;
        if (cfg_req) begin
          host_ack <= 1'b1;
          host_error <= 1'b1;
        end else begin
          host_busy <= 1'b0;
        end
      end else if (host_ack & ~cfg_req) begin
        host_ack <= 1'b0;
        host_busy <= 1'b0;
      end
    end
  end

  // capture the request at acceptance
  always @(posedge hold_clock) begin
    hold_write <= cfg_we;
    hold_address <= cfg_addr;
    hold_data <= cfg_wdata;
  end

  // The core holds its read data from access_done until the next request, so it is stable here.
  always @(posedge result_clock) begin
    host_read_data <= returned ? access_read_data : 32'd0;
  end

  // Mask acknowledge and interrupt from the moment a reset is asserted, before the flops see it.
  assign cfg_ack = host_ack & ~cfg_reset;
  assign cfg_rdata = host_read_data;
  assign cfg_err = host_error;
  assign cfg_irq = irq_level & ~cfg_reset & ~core_reset_in_cfg;

  // core_clk side
  wire core_side_reset = core_reset | cfg_reset_in_core;
  wire forward = ~core_side_reset & (request_level != request_seen) & ~outstanding;
  wire core_enable = core_side_reset | (request_level != request_seen) | access_request | access_done;
  wire core_clock_gated;

  guava_clock_gate u_core_gate (
    .clock       (core_clock),
    .enable      (core_enable),
    .scan_enable (scan_enable),
    .gated_clock (core_clock_gated)
  );

  // Toggles are cleared only by the register port reset. A core reset absorbs a pending request
  // instead, because the cfg_clk side answers that request with an error.
  always @(posedge core_clock_gated) begin
    if (cfg_reset_in_core) begin
      request_seen <= 1'b0;
      return_toggle <= 1'b0;
    end else begin
      if (core_reset | forward) begin
        request_seen <= request_level;
      end
      if (access_done & answer) begin
        return_toggle <= ~return_toggle;
      end
    end
  end

  // The register file finishes an access started before a register port reset, so only a core reset clears this.
  always @(posedge core_clock_gated) begin
    if (core_reset) begin
      outstanding <= 1'b0;
    end else if (forward) begin
      outstanding <= 1'b1;
    end else if (access_done) begin
      outstanding <= 1'b0;
    end
  end

  always @(posedge core_clock_gated) begin
    if (core_side_reset) begin
      access_request <= 1'b0;
      answer <= 1'b0;
    end else begin
      access_request <= forward;
      if (forward) begin
        answer <= 1'b1;
      end else if (access_done) begin
        answer <= 1'b0;
      end
    end
  end

  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_write_data = hold_data;

endmodule
