// Single-port 256x128 memory wrapper

module guava_sram_256x128 (
  input  wire         clock,
  input  wire         scan_enable,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  // hold the macro idle during scan shift
  wire macro_enable = enable & ~scan_enable;
  wire macro_write = write & ~scan_enable;

  fakeram_256x128 u_ram (
    .clk     (clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
