// Detection record queue

module guava_detect (
  input  wire        clock,
  input  wire        reset,
  input  wire        port_reset,
  input  wire        scan_enable,
  input  wire        record_valid,
  output wire        record_ready,
  input  wire [63:0] record_data,
  input  wire        occasion_end,
  output wire        idle,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [63:0] out_data,
  output wire        out_last,
  input  wire [1:0]  neighbor_left
);

  localparam integer DEPTH = 8;

  reg [3:0] count;
  reg       held_valid;
  reg [1:0] end_count;

  // decode the count once for every entry
  wire [DEPTH:0] count_is;

  genvar value;
  generate
    for (value = 0; value <= DEPTH; value = value + 1) begin : g_count
      assign count_is[value] = (count == value);
    end
  endgenerate

  wire full = count_is[DEPTH];
  wire ending = (end_count != 2'd0);

  // the ports are closed while the unit is in reset
  assign record_ready = ~full & ~ending & ~reset;
  assign out_valid = ~count_is[0] & ~port_reset;
  assign idle = count_is[0] & ~held_valid & ~ending;

  wire accept = record_valid & record_ready;
  wire pop = out_valid & out_ready;

  // A new record pushes the held one into the queue, and the end of the
  // occasion pushes the held record, or an empty one, with the last flag.
  wire displace = accept & held_valid;
  wire close = ending & ~full;
  wire blank = close & ~held_valid;
  wire push = displace | close;

  // the gate opens in reset so that the queue empties under backpressure
  wire unit_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (reset | record_valid | occasion_end | ~idle),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  always @(posedge unit_clock) begin
    if (reset) begin
      count <= 4'd0;
      held_valid <= 1'b0;
      end_count <= 2'd0;
    end else begin
      count <= count + {3'd0, push} - {3'd0, pop};
      if (accept) begin
        held_valid <= 1'b1;
      end else if (close) begin
        held_valid <= 1'b0;
      end
      if (occasion_end & ~close) begin
        end_count <= end_count + 2'd1;
      end else if (close & ~occasion_end) begin
        end_count <= end_count - 2'd1;
      end
    end
  end

  // hold the newest record back until its successor or the end arrives
  wire hold_clock;
  reg [63:0] held_data;

  guava_clock_gate u_hold_gate (
    .clock       (unit_clock),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clock (hold_clock)
  );

  always @(posedge hold_clock) begin
    held_data <= record_data;
  end

  wire [63:0] push_data = blank ? 64'd0 : held_data;

  // Entries shift toward entry 0, which drives the port. The write position
  // comes from the decoded count, so that the port's ready only selects.
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire write = push & (pop ? count_is[entry + 1] : count_is[entry]);
      wire entry_clock;
      reg [63:0] data;
      reg        last;
      wire [63:0] next_data;
      wire        next_last;

      if (entry == DEPTH - 1) begin : g_tail
        assign next_data = push_data;
        assign next_last = close;
      end else begin : g_body
        assign next_data = g_entry[entry + 1].data;
        assign next_last = g_entry[entry + 1].last;
      end

      guava_clock_gate u_entry_gate (
        .clock       (unit_clock),
        .enable      (pop | write | reset),
        .scan_enable (scan_enable),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        if (write) begin
          data <= push_data;
        end else begin
          data <= next_data;
        end
      end

      // clear the last flag in reset, so that tlast is never unknown
      always @(posedge entry_clock) begin
        if (reset) begin
          last <= 1'b0;
        end else if (write) begin
          last <= close;
        end else begin
          last <= next_last;
        end
      end
    end
  endgenerate

  // The search leaves record bits 60:59 at zero. The port carries the running
  // flags there, which hold still from the first record of an occasion to its end.
  assign out_data = g_entry[0].data | {3'd0, neighbor_left, 59'd0};
  assign out_last = g_entry[0].last;

  // more pending ends than the counter holds would lose an empty record
  always @(posedge clock) begin
    if (!reset) begin
      assert (!(occasion_end && !close && end_count == 2'd3))
        else $error("detect: occasion end overflow");
    end
  end

endmodule
