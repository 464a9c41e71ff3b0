// 1,024-point inverse FFT

module guava_ifft (
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_enable,
  input  wire        start,
  input  wire [9:0]  shift,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  input  wire        in_real,
  output reg         out_valid,
  output wire [31:0] out_data,
  output reg  [9:0]  out_bin,
  output reg  [1:0]  out_antenna,
  output reg         out_last
);

  // unit clock, running while any sample is in flight
  wire        active_clock;
  reg         restart_unit;
  reg         input_valid;
  reg         output_step;
  wire [9:0]  butterfly_active;
  wire [3:0]  twiddle_active;

  wire unit_enable = reset | start | restart_unit | in_valid | input_valid | output_step | out_valid | (|butterfly_active) | (|twiddle_active);

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (active_clock)
  );

  // copy the start pulse, one register for each block of sinks
  reg        restart_input;
  reg        restart_output;
  reg [9:0]  restart_butterfly;
  reg [3:0]  restart_twiddle;

  always @(posedge active_clock) begin
    if (reset) begin
      restart_unit <= 1'b0;
      restart_input <= 1'b0;
      restart_output <= 1'b0;
      restart_butterfly <= 10'd0;
      restart_twiddle <= 4'd0;
    end else begin
      restart_unit <= start;
      restart_input <= start;
      restart_output <= start;
      restart_butterfly <= {10{start}};
      restart_twiddle <= {4{start}};
    end
  end

  // input register
  reg [31:0] input_data;
  reg        input_real;

  always @(posedge active_clock) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always @(posedge active_clock) begin
    input_data <= in_data;
    input_real <= in_real;
  end

  // note which blocks are real, counted at the input
  wire input_clock;

  guava_clock_gate u_input_gate (
    .clock       (active_clock),
    .enable      (input_valid | restart_input | reset),
    .scan_enable (scan_enable),
    .gated_clock (input_clock)
  );

  reg [9:0] input_position;
  reg [2:0] input_block;
  reg [7:0] block_real;

  always @(posedge input_clock) begin
    if (reset | restart_input) begin
      input_position <= 10'd0;
      input_block <= 3'd0;
      block_real <= 8'd0;
    end else begin
      input_position <= input_position + 1'b1;
      if (input_position == 10'd1023) begin
        input_block <= input_block + 1'b1;
      end
      if (input_position == 10'd0) begin
        block_real[input_block] <= input_real;
      end
    end
  end

  // pair 0: 512 and 256 sample delays in macros
  wire        valid0;
  wire [31:0] data0;
  wire        write_enable0;
  wire [7:0]  write_address0;
  wire [63:0] write_data0;
  wire        read_enable0;
  wire [7:0]  read_address0;
  wire [63:0] read_data0;

  guava_ifft_butterfly #(
    .DELAY_BITS (9),
    .SECOND     (0),
    .STORAGE    (2)
  ) u_butterfly0 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[0]),
    .shift         (shift[0]),
    .in_valid      (input_valid),
    .in_data       (input_data),
    .out_valid     (valid0),
    .out_data      (data0),
    .active        (butterfly_active[0]),
    .write_enable  (write_enable0),
    .write_address (write_address0),
    .write_data    (write_data0),
    .read_enable   (read_enable0),
    .read_address  (read_address0),
    .read_data     (read_data0)
  );

  guava_sram_256x64 u_delay512 (
    .clock       (clock),
    .scan_enable (scan_enable),
    .enable      (write_enable0 | read_enable0),
    .write       (write_enable0),
    .address     (write_enable0 ? write_address0 : read_address0),
    .write_data  (write_data0),
    .read_data   (read_data0)
  );

  wire        valid1;
  wire [31:0] data1;
  wire        write_enable1;
  wire [7:0]  write_address1;
  wire [63:0] write_data1;
  wire        read_enable1;
  wire [7:0]  read_address1;
  wire [63:0] read_data1;

  guava_ifft_butterfly #(
    .DELAY_BITS (8),
    .SECOND     (1),
    .STORAGE    (2)
  ) u_butterfly1 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[1]),
    .shift         (shift[1]),
    .in_valid      (valid0),
    .in_data       (data0),
    .out_valid     (valid1),
    .out_data      (data1),
    .active        (butterfly_active[1]),
    .write_enable  (write_enable1),
    .write_address (write_address1),
    .write_data    (write_data1),
    .read_enable   (read_enable1),
    .read_address  (read_address1),
    .read_data     (read_data1)
  );

  guava_regfile_128x64 u_delay256 (
    .clock         (clock),
    .scan_enable   (scan_enable),
    .write_enable  (write_enable1),
    .write_address (write_address1[6:0]),
    .write_data    (write_data1),
    .read_enable   (read_enable1),
    .read_address  (read_address1[6:0]),
    .read_data     (read_data1)
  );

  wire        twiddle_valid0;
  wire [31:0] twiddle_data0;

  guava_ifft_twiddle #(
    .PAIR (0)
  ) u_twiddle0 (
    .clock       (active_clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .restart     (restart_twiddle[0]),
    .step        (valid0),
    .in_valid    (valid1),
    .in_data     (data1),
    .out_valid   (twiddle_valid0),
    .out_data    (twiddle_data0),
    .active      (twiddle_active[0])
  );

  // pair 1: 128 and 64 sample delays in macros
  wire        valid2;
  wire [31:0] data2;
  wire        write_enable2;
  wire [7:0]  write_address2;
  wire [63:0] write_data2;
  wire        read_enable2;
  wire [7:0]  read_address2;
  wire [63:0] read_data2;

  guava_ifft_butterfly #(
    .DELAY_BITS (7),
    .SECOND     (0),
    .STORAGE    (1)
  ) u_butterfly2 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[2]),
    .shift         (shift[2]),
    .in_valid      (twiddle_valid0),
    .in_data       (twiddle_data0),
    .out_valid     (valid2),
    .out_data      (data2),
    .active        (butterfly_active[2]),
    .write_enable  (write_enable2),
    .write_address (write_address2),
    .write_data    (write_data2),
    .read_enable   (read_enable2),
    .read_address  (read_address2),
    .read_data     (read_data2)
  );

  guava_regfile_128x64 u_delay128 (
    .clock         (clock),
    .scan_enable   (scan_enable),
    .write_enable  (write_enable2),
    .write_address (write_address2[6:0]),
    .write_data    (write_data2),
    .read_enable   (read_enable2),
    .read_address  (read_address2[6:0]),
    .read_data     (read_data2)
  );

  wire        valid3;
  wire [31:0] data3;
  wire        write_enable3;
  wire [7:0]  write_address3;
  wire [63:0] write_data3;
  wire        read_enable3;
  wire [7:0]  read_address3;
  wire [63:0] read_data3;

  guava_ifft_butterfly #(
    .DELAY_BITS (6),
    .SECOND     (1),
    .STORAGE    (1)
  ) u_butterfly3 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[3]),
    .shift         (shift[3]),
    .in_valid      (valid2),
    .in_data       (data2),
    .out_valid     (valid3),
    .out_data      (data3),
    .active        (butterfly_active[3]),
    .write_enable  (write_enable3),
    .write_address (write_address3),
    .write_data    (write_data3),
    .read_enable   (read_enable3),
    .read_address  (read_address3),
    .read_data     (read_data3)
  );

  guava_regfile_64x64 u_delay64 (
    .clock         (clock),
    .scan_enable   (scan_enable),
    .write_enable  (write_enable3),
    .write_address (write_address3[5:0]),
    .write_data    (write_data3),
    .read_enable   (read_enable3),
    .read_address  (read_address3[5:0]),
    .read_data     (read_data3)
  );

  wire        twiddle_valid1;
  wire [31:0] twiddle_data1;

  guava_ifft_twiddle #(
    .PAIR (1)
  ) u_twiddle1 (
    .clock       (active_clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .restart     (restart_twiddle[1]),
    .step        (valid2),
    .in_valid    (valid3),
    .in_data     (data3),
    .out_valid   (twiddle_valid1),
    .out_data    (twiddle_data1),
    .active      (twiddle_active[1])
  );

  // pair 2: 32 and 16 sample delays in flops
  wire [4:0]   spare_write_enable;
  wire [39:0]  spare_write_address;
  wire [319:0] spare_write_data;
  wire [4:0]   spare_read_enable;
  wire [39:0]  spare_read_address;
  wire        valid4;
  wire [31:0] data4;

  guava_ifft_butterfly #(
    .DELAY_BITS (5),
    .SECOND     (0),
    .STORAGE    (0)
  ) u_butterfly4 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[4]),
    .shift         (shift[4]),
    .in_valid      (twiddle_valid1),
    .in_data       (twiddle_data1),
    .out_valid     (valid4),
    .out_data      (data4),
    .active        (butterfly_active[4]),
    .write_enable  (spare_write_enable[0]),
    .write_address (spare_write_address[0*8+:8]),
    .write_data    (spare_write_data[0*64+:64]),
    .read_enable   (spare_read_enable[0]),
    .read_address  (spare_read_address[0*8+:8]),
    .read_data     (64'd0)
  );

  wire        valid5;
  wire [31:0] data5;

  guava_ifft_butterfly #(
    .DELAY_BITS (4),
    .SECOND     (1),
    .STORAGE    (0)
  ) u_butterfly5 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[5]),
    .shift         (shift[5]),
    .in_valid      (valid4),
    .in_data       (data4),
    .out_valid     (valid5),
    .out_data      (data5),
    .active        (butterfly_active[5]),
    .write_enable  (spare_write_enable[1]),
    .write_address (spare_write_address[1*8+:8]),
    .write_data    (spare_write_data[1*64+:64]),
    .read_enable   (spare_read_enable[1]),
    .read_address  (spare_read_address[1*8+:8]),
    .read_data     (64'd0)
  );

  wire        twiddle_valid2;
  wire [31:0] twiddle_data2;

  guava_ifft_twiddle #(
    .PAIR (2)
  ) u_twiddle2 (
    .clock       (active_clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .restart     (restart_twiddle[2]),
    .step        (valid4),
    .in_valid    (valid5),
    .in_data     (data5),
    .out_valid   (twiddle_valid2),
    .out_data    (twiddle_data2),
    .active      (twiddle_active[2])
  );

  // pair 3: 8 and 4 sample delays in flops
  wire        valid6;
  wire [31:0] data6;

  guava_ifft_butterfly #(
    .DELAY_BITS (3),
    .SECOND     (0),
    .STORAGE    (0)
  ) u_butterfly6 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[6]),
    .shift         (shift[6]),
    .in_valid      (twiddle_valid2),
    .in_data       (twiddle_data2),
    .out_valid     (valid6),
    .out_data      (data6),
    .active        (butterfly_active[6]),
    .write_enable  (spare_write_enable[2]),
    .write_address (spare_write_address[2*8+:8]),
    .write_data    (spare_write_data[2*64+:64]),
    .read_enable   (spare_read_enable[2]),
    .read_address  (spare_read_address[2*8+:8]),
    .read_data     (64'd0)
  );

  wire        valid7;
  wire [31:0] data7;

  guava_ifft_butterfly #(
    .DELAY_BITS (2),
    .SECOND     (1),
    .STORAGE    (0)
  ) u_butterfly7 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[7]),
    .shift         (shift[7]),
    .in_valid      (valid6),
    .in_data       (data6),
    .out_valid     (valid7),
    .out_data      (data7),
    .active        (butterfly_active[7]),
    .write_enable  (spare_write_enable[3]),
    .write_address (spare_write_address[3*8+:8]),
    .write_data    (spare_write_data[3*64+:64]),
    .read_enable   (spare_read_enable[3]),
    .read_address  (spare_read_address[3*8+:8]),
    .read_data     (64'd0)
  );

  wire        twiddle_valid3;
  wire [31:0] twiddle_data3;

  guava_ifft_twiddle #(
    .PAIR (3)
  ) u_twiddle3 (
    .clock       (active_clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .restart     (restart_twiddle[3]),
    .step        (valid6),
    .in_valid    (valid7),
    .in_data     (data7),
    .out_valid   (twiddle_valid3),
    .out_data    (twiddle_data3),
    .active      (twiddle_active[3])
  );

  // pair 4: 2 sample delay in flops, then adjacent samples
  wire final_valid;

  wire        valid8;
  wire [31:0] data8;

  guava_ifft_butterfly #(
    .DELAY_BITS (1),
    .SECOND     (0),
    .STORAGE    (0)
  ) u_butterfly8 (
    .clock         (active_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .restart       (restart_butterfly[8]),
    .shift         (shift[8]),
    .in_valid      (twiddle_valid3),
    .in_data       (twiddle_data3),
    .out_valid     (valid8),
    .out_data      (data8),
    .active        (butterfly_active[8]),
    .write_enable  (spare_write_enable[4]),
    .write_address (spare_write_address[4*8+:8]),
    .write_data    (spare_write_data[4*64+:64]),
    .read_enable   (spare_read_enable[4]),
    .read_address  (spare_read_address[4*8+:8]),
    .read_data     (64'd0)
  );

  guava_ifft_butterfly_adjacent u_butterfly9 (
    .clock       (active_clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .restart     (restart_butterfly[9]),
    .shift       (shift[9]),
    .in_valid    (valid8),
    .in_data     (data8),
    .out_valid   (final_valid),
    .out_data    (out_data),
    .active      (butterfly_active[9])
  );

  // The first 1,023 outputs after start come from the delay lines before
  // the first block. The output counter therefore starts at position 1 of
  // block 7, which is never real.
  always @(posedge active_clock) begin
    if (reset | restart_output) begin
      output_step <= 1'b0;
    end else begin
      output_step <= valid8;
    end
  end

  wire output_clock;

  guava_clock_gate u_output_gate (
    .clock       (active_clock),
    .enable      (output_step | restart_output | reset),
    .scan_enable (scan_enable),
    .gated_clock (output_clock)
  );

  reg [9:0] output_position;
  reg [2:0] output_block;

  // bin of the output is the bit reverse of its position
  wire [9:0] position_reversed;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_reverse
      assign position_reversed[bit_index] = output_position[9 - bit_index];
    end
  endgenerate

  always @(posedge output_clock) begin
    if (reset | restart_output) begin
      output_position <= 10'd1;
      output_block <= 3'd7;
      out_bin <= 10'd0;
      out_antenna <= 2'd0;
    end else begin
      output_position <= output_position + 1'b1;
      if (output_position == 10'd1023) begin
        output_block <= output_block + 1'b1;
      end
      out_bin <= position_reversed;
      out_antenna <= output_block[1:0];
    end
  end

  wire output_real = output_step & block_real[output_block];

  always @(posedge active_clock) begin
    if (reset | restart_output) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= output_real;
      out_last <= output_real & (output_position == 10'd1023);
    end
  end

endmodule
