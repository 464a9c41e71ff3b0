// Residual, root and profile bank ports

module guava_bank_select
  import guava_pkg::*;
(
  input  wire         clock,
  input  wire         reset,
  input  wire [2*OWNER_COPIES-1:0] residual_owner,

  input  wire         ingest_write,
  input  wire [1:0]   ingest_antenna,
  input  wire [7:0]   ingest_address,
  input  wire [127:0] ingest_data,

  input  wire         rotator_residual_enable,
  input  wire [1:0]   rotator_residual_antenna,
  input  wire [7:0]   rotator_residual_address,
  output wire [127:0] rotator_residual_data,
  input  wire         rotator_roots_enable,
  input  wire [7:0]   rotator_roots_address,
  output wire [127:0] rotator_roots_data,

  input  wire         canceller_roots_enable,
  input  wire [7:0]   canceller_roots_address,
  output wire [127:0] canceller_roots_data,
  input  wire         canceller_residual_enable,
  input  wire         canceller_residual_write,
  input  wire [7:0]   canceller_residual_address,
  input  wire [511:0] canceller_residual_write_data,
  output wire [511:0] canceller_residual_read_data,

  input  wire         power_profile_enable,
  input  wire         power_profile_write,
  input  wire [7:0]   power_profile_address,
  input  wire [63:0]  power_profile_write_data,
  input  wire         search_profile_enable,
  input  wire [7:0]   search_profile_address,

  input  wire         register_request,
  input  wire [1:0]   register_select,
  input  wire [1:0]   register_lane_select,
  input  wire [1:0]   register_antenna,
  input  wire         register_write,
  input  wire [7:0]   register_address,
  input  wire [127:0] register_write_data,
  output wire         register_grant,
  output reg          register_read_valid,
  output wire [127:0] register_read_data,

  output wire [3:0]   residual_enable,
  output wire [3:0]   residual_write,
  output wire [31:0]  residual_address,
  output wire [511:0] residual_write_data,
  input  wire [511:0] residual_read_data,

  output wire         roots_enable,
  output wire         roots_write,
  output wire [7:0]   roots_address,
  output wire [127:0] roots_write_data,
  input  wire [127:0] roots_read_data,

  output wire         profile_enable,
  output wire         profile_write,
  output wire [7:0]   profile_address,
  output wire [63:0]  profile_write_data,
  input  wire [63:0]  profile_read_data
);

  localparam [1:0] OWNER_INGEST = 2'd0;
  localparam [1:0] OWNER_ROTATOR = 2'd1;
  localparam [1:0] OWNER_CANCELLER = 2'd2;

  localparam [1:0] SELECT_RESIDUAL = 2'd0;
  localparam [1:0] SELECT_ROOTS = 2'd1;
  localparam [1:0] SELECT_PROFILE = 2'd2;

  // register accesses take free cycles only
  wire roots_engine = rotator_roots_enable | canceller_roots_enable;
  wire profile_engine = power_profile_enable | search_profile_enable;
  wire residual_free = (residual_owner[1:0] == OWNER_INGEST) & ~ingest_write;

  reg register_grant_select;

  always @(*) begin
    case (register_select)
      SELECT_RESIDUAL: register_grant_select = residual_free;
      SELECT_ROOTS: register_grant_select = ~roots_engine;
      SELECT_PROFILE: register_grant_select = ~profile_engine;
      default: register_grant_select = 1'b1;
    endcase
  end

  assign register_grant = register_request & register_grant_select;

  // residual banks, each with seven copies of the owner: one for the
  // controls and address, six for the write data
  genvar bank;
  genvar group;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_residual
      wire [1:0] owner = residual_owner[2*(7*bank) +: 2];
      wire       ingest_hit = ingest_write & (ingest_antenna == bank);
      wire       rotator_hit = rotator_residual_enable & (rotator_residual_antenna == bank);
      wire       register_hit = register_grant & (register_select == SELECT_RESIDUAL) & (register_antenna == bank);
      reg        enable;
      reg        write;
      reg [7:0]  address;

      always @(*) begin
        enable = 1'b0;
        write = 1'b0;
        address = register_address;
        case (owner)
          OWNER_ROTATOR: begin
            enable = rotator_hit;
            address = rotator_residual_address;
          end
          OWNER_CANCELLER: begin
            enable = canceller_residual_enable;
            write = canceller_residual_write;
            address = canceller_residual_address;
          end
          default: begin
            if (ingest_hit) begin
              enable = 1'b1;
              write = 1'b1;
              address = ingest_address;
            end else begin
              enable = register_hit;
            end
          end
        endcase
      end

      assign residual_enable[bank] = enable;
      assign residual_write[bank] = write;
      assign residual_address[bank*8 +: 8] = address;

      // select the write data in groups of at most 22 bits
      for (group = 0; group < 6; group = group + 1) begin : g_data
        localparam integer LOW = group * 22;
        localparam integer WIDTH = (group == 5) ? 18 : 22;
        wire [1:0] data_owner = residual_owner[2*(7*bank + 1 + group) +: 2];

        assign residual_write_data[bank*128 + LOW +: WIDTH] = (data_owner == OWNER_CANCELLER) ?
          canceller_residual_write_data[bank*128 + LOW +: WIDTH] : ingest_data[LOW +: WIDTH];
      end
    end
  endgenerate

  assign canceller_residual_read_data = residual_read_data;

  // root bank
  wire register_roots = register_grant & (register_select == SELECT_ROOTS);

  assign roots_enable = roots_engine | register_roots;
  assign roots_write = register_roots & register_write;
  assign roots_address = rotator_roots_enable ? rotator_roots_address :
                         canceller_roots_enable ? canceller_roots_address : register_address;
  assign roots_write_data = register_write_data;
  assign rotator_roots_data = roots_read_data;
  assign canceller_roots_data = roots_read_data;

  // profile bank
  wire register_profile = register_grant & (register_select == SELECT_PROFILE);

  assign profile_enable = profile_engine | register_profile;
  assign profile_write = power_profile_enable & power_profile_write;
  assign profile_address = power_profile_enable ? power_profile_address :
                           search_profile_enable ? search_profile_address : register_address;
  assign profile_write_data = power_profile_write_data;

  // read data selects, one copy for each byte lane to bound fanout, the
  // bank selects loaded from a register of their own
  reg [1:0] rotator_antenna_copy [0:15];
  reg [1:0] register_antenna_copy [0:15];
  reg [1:0] register_select_copy [0:15];
  integer copy;

  always @(posedge clock) begin
    for (copy = 0; copy < 16; copy = copy + 1) begin
      rotator_antenna_copy[copy] <= rotator_residual_antenna;
      register_antenna_copy[copy] <= register_antenna;
      register_select_copy[copy] <= register_lane_select;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      register_read_valid <= 1'b0;
    end else begin
      register_read_valid <= register_grant & ~register_write;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
      wire [7:0] residual_lane = residual_read_data[rotator_antenna_copy[lane]*128 + lane*8 +: 8];
      wire [7:0] register_residual_lane = residual_read_data[register_antenna_copy[lane]*128 + lane*8 +: 8];
      wire [7:0] profile_lane = (lane < 8) ? profile_read_data[(lane % 8)*8 +: 8] : 8'd0;
      reg  [7:0] register_lane;

      always @(*) begin
        case (register_select_copy[lane])
          SELECT_ROOTS: register_lane = roots_read_data[lane*8 +: 8];
          SELECT_PROFILE: register_lane = profile_lane;
          default: register_lane = register_residual_lane;
        endcase
      end

      assign rotator_residual_data[lane*8 +: 8] = residual_lane;
      assign register_read_data[lane*8 +: 8] = register_lane;
    end
  endgenerate

endmodule
