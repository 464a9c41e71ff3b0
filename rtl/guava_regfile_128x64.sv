// Two-port 128x64 memory wrapper

module guava_regfile_128x64 (
  input  wire        clock,
  input  wire        scan_enable,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

  // hold the macro idle during scan shift
  wire macro_write = write_enable & ~scan_enable;
  wire macro_read = read_enable & ~scan_enable;

  fakeregfile_128x64 u_ram (
    .wclk      (clock),
    .wen_in    (macro_write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clock),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
