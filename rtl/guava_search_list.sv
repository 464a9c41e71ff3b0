// Ranked peak list of a neighbor root

module guava_search_list
  import guava_pkg::*;
#(
  parameter integer GROUPS = (LIST_DEPTH + 3) / 4
) (
  input  wire                     clock,
  input  wire                     reset,
  input  wire                     scan_enable,
  input  wire                     clear,
  input  wire [3:0]               limit,
  input  wire                     insert,
  input  wire [GROUPS*16-1:0]     peak_power,
  input  wire [9:0]               peak_bin,
  output wire [LIST_DEPTH*10-1:0] list_bins,
  output reg  [3:0]               list_length
);

  reg [3:0] kept;

  // the gate opens in reset so that the valid flags clear
  wire list_clock;

  guava_clock_gate u_list_gate (
    .clock       (clock),
    .enable      (reset | clear | insert),
    .scan_enable (scan_enable),
    .gated_clock (list_clock)
  );

  // count the entries kept
  always @(posedge list_clock) begin
    if (reset | clear) begin
      list_length <= 4'd0;
    end else if (insert & (list_length < kept)) begin
      list_length <= list_length + 4'd1;
    end
  end

  always @(posedge list_clock) begin
    if (clear) begin
      kept <= limit;
    end
  end

  // Insert above every entry of equal or lower power, because the scan runs
  // down the profile and equal peaks rank by the lower bin.
  wire [LIST_DEPTH:0] above;

  assign above[0] = 1'b0;

  genvar entry;
  generate
    for (entry = 0; entry < LIST_DEPTH; entry = entry + 1) begin : g_entry
      wire [15:0] new_power = peak_power[(entry / 4) * 16 +: 16];
      wire        in_use = (entry < kept);
      reg  [15:0] power;
      reg  [9:0]  bin;
      reg         valid;
      wire [15:0] prior_power;
      wire [9:0]  prior_bin;
      wire        prior_valid;

      if (entry == 0) begin : g_first
        assign prior_power = 16'd0;
        assign prior_bin = 10'd0;
        assign prior_valid = 1'b0;
      end else begin : g_next
        assign prior_power = g_entry[entry - 1].power;
        assign prior_bin = g_entry[entry - 1].bin;
        assign prior_valid = g_entry[entry - 1].valid;
      end

      assign above[entry + 1] = in_use & (~valid | (new_power >= power));

      wire take = insert & above[entry + 1];
      wire from_prior = above[entry];

      always @(posedge list_clock) begin
        if (reset | clear) begin
          valid <= 1'b0;
        end else if (take) begin
          valid <= from_prior ? prior_valid : 1'b1;
        end
      end

      always @(posedge list_clock) begin
        if (clear) begin
          bin <= 10'd0;
        end else if (take) begin
          power <= from_prior ? prior_power : new_power;
          bin <= from_prior ? prior_bin : peak_bin;
        end
      end

      assign list_bins[entry * 10 +: 10] = bin;
    end
  endgenerate

endmodule
