// Register field with its own clock gate

module guava_registers_field #(
  parameter integer WIDTH = 16,
  parameter integer RESETTABLE = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             clock,
  input  wire             reset,
  input  wire             scan_enable,
  input  wire             load,
  input  wire [WIDTH-1:0] data,
  output reg  [WIDTH-1:0] value
);

  // The gate opens only to load, so the field needs no load multiplexer.
  wire field_clock;

  guava_clock_gate u_gate (
    .clock       (clock),
    .enable      (load | ((RESETTABLE != 0) & reset)),
    .scan_enable (scan_enable),
    .gated_clock (field_clock)
  );

  generate
    if (RESETTABLE != 0) begin : g_reset
      always @(posedge field_clock) begin
        if (reset) begin
          value <= RESET_VALUE;
        end else begin
          value <= data;
        end
      end
    end else begin : g_plain
      always @(posedge field_clock) begin
        value <= data;
      end
    end
  endgenerate

endmodule
