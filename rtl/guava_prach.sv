// Guava-PRACH top level

module guava_prach
  import guava_pkg::*;
(
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,

  input  wire        s_axis_tone_tvalid,
  output wire        s_axis_tone_tready,
  input  wire [31:0] s_axis_tone_tdata,
  input  wire [1:0]  s_axis_tone_tuser,
  input  wire        s_axis_tone_tlast,

  output wire        m_axis_detection_tvalid,
  input  wire        m_axis_detection_tready,
  output wire [63:0] m_axis_detection_tdata,
  output wire        m_axis_detection_tlast,

  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [15:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  output wire        cfg_err,
  output wire        cfg_irq,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'b0;

  // resets
  wire core_reset;
  wire cfg_reset;
  wire cfg_reset_in_core;
  wire core_reset_in_cfg;

  guava_reset_sync u_core_reset_sync (
    .clock      (core_clk),
    .reset_in_n (core_rst_n),
    .reset_out  (core_reset)
  );

  // The ports' ready and valid are masked in reset by a copy of the core
  // reset synchronizer that drives nothing else, so that they stay fast.
  wire core_port_reset;

  guava_reset_sync u_core_port_reset_sync (
    .clock      (core_clk),
    .reset_in_n (core_rst_n),
    .reset_out  (core_port_reset)
  );

  guava_reset_sync u_cfg_reset_sync (
    .clock      (cfg_clk),
    .reset_in_n (cfg_rst_n),
    .reset_out  (cfg_reset)
  );

  guava_reset_sync u_cfg_reset_to_core (
    .clock      (core_clk),
    .reset_in_n (cfg_rst_n),
    .reset_out  (cfg_reset_in_core)
  );

  guava_reset_sync u_core_reset_to_cfg (
    .clock      (cfg_clk),
    .reset_in_n (core_rst_n),
    .reset_out  (core_reset_in_cfg)
  );

  // per-occasion settings from the shadow registers
  wire [3:0]  carrier;
  wire [1:0]  neighbor_enable;
  wire [9:0]  ncs;
  wire [15:0] threshold_own;
  wire [15:0] threshold_neighbor;
  wire [2:0]  pass_limit;
  wire [9:0]  ifft_shift;
  wire [4:0]  power_shift;
  wire [15:0] rebuild_gain;

  // occasion control
  wire        occasion_ready;
  wire        packet_error;
  wire        residual_release;
  wire        start_pending;
  wire [2:0]  slot_loaded;
  wire        occasion_start;
  wire        occasion_done;
  wire [2:0]  slot_in_use;
  wire [2:0]  slot_done;
  wire        engine_busy;
  wire [2*OWNER_COPIES-1:0] residual_owner;

  // unit commands and completions
  wire        rotator_start;
  wire [1:0]  rotator_slot;
  wire        rotator_mirror;
  wire        rotator_done;
  wire        ifft_start;
  wire        power_start;
  wire        power_done;
  wire        search_start;
  wire [1:0]  search_neighbor;
  wire        search_mirror;
  wire [1:0]  search_slot;
  wire        search_done;
  wire        capture_start;
  wire [1:0]  capture_pass;
  wire        capture_done;
  wire        canceller_start;
  wire [1:0]  canceller_slot;
  wire        canceller_mirror;
  wire        canceller_done;
  wire        detect_end;
  wire        detect_idle;
  wire [1:0]  neighbor_left;
  wire [1:0]  neighbor_left_last;

  // ingest to residual banks
  wire         ingest_write;
  wire [1:0]   ingest_antenna;
  wire [7:0]   ingest_address;
  wire [127:0] ingest_data;

  // rotator memory reads
  wire         rotator_residual_enable;
  wire [1:0]   rotator_residual_antenna;
  wire [7:0]   rotator_residual_address;
  wire [127:0] rotator_residual_data;
  wire         rotator_roots_enable;
  wire [7:0]   rotator_roots_address;
  wire [127:0] rotator_roots_data;

  // rotator to IFFT
  wire         rotated_valid;
  wire [31:0]  rotated_data;
  wire         rotated_real;

  // IFFT output, natural bin index
  wire         profile_valid;
  wire [31:0]  profile_data;
  wire [9:0]   profile_bin;
  wire [1:0]   profile_antenna;
  wire         profile_last;

  // power combining on the profile bank
  wire         power_profile_enable;
  wire         power_profile_write;
  wire [7:0]   power_profile_address;
  wire [63:0]  power_profile_write_data;
  wire [63:0]  profile_read_data;
  wire [15:0]  noise_mean;

  // window search
  wire         search_profile_enable;
  wire [7:0]   search_profile_address;
  wire         record_valid;
  wire         record_ready;
  wire [63:0]  record_data;
  wire [LIST_DEPTH*10-1:0] list_bins;
  wire [3:0]   list_length;
  wire [10:0]  above_count;

  // captured peaks
  wire [NPEAK-1:0]       peak_valid;
  wire [NPEAK*10-1:0]    peak_bin;
  wire [NPEAK*6-1:0]     peak_delta;
  wire [NPEAK*4*32-1:0]  peak_amplitude;

  // canceller memory ports
  wire         canceller_roots_enable;
  wire [7:0]   canceller_roots_address;
  wire [127:0] canceller_roots_data;
  wire         canceller_residual_enable;
  wire         canceller_residual_write;
  wire [7:0]   canceller_residual_address;
  wire [511:0] canceller_residual_write_data;
  wire [511:0] canceller_residual_read_data;
  wire [15:0]  cancel_cycles;

  // register access to the banks
  wire         register_bank_request;
  wire [1:0]   register_bank_select;
  wire [1:0]   register_bank_lane_select;
  wire [1:0]   register_bank_antenna;
  wire         register_bank_write;
  wire [7:0]   register_bank_address;
  wire [127:0] register_bank_write_data;
  wire         register_bank_grant;
  wire         register_bank_read_valid;
  wire [127:0] register_bank_read_data;

  // bank macro ports
  wire [3:0]   residual_enable;
  wire [3:0]   residual_write;
  wire [31:0]  residual_address;
  wire [511:0] residual_write_data;
  wire [511:0] residual_read_data;
  wire         roots_enable;
  wire         roots_write;
  wire [7:0]   roots_address;
  wire [127:0] roots_write_data;
  wire [127:0] roots_read_data;
  wire         profile_enable;
  wire         profile_write;
  wire [7:0]   profile_address;
  wire [63:0]  profile_write_data;

  // bridge to registers
  wire         access_request;
  wire         access_write;
  wire [15:0]  access_address;
  wire [31:0]  access_write_data;
  wire         access_done;
  wire [31:0]  access_read_data;
  wire         access_error;
  wire         core_irq;

  guava_ingest u_ingest (
    .clock            (core_clk),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .scan_enable      (scan_en),
    .tone_valid       (s_axis_tone_tvalid),
    .tone_ready       (s_axis_tone_tready),
    .tone_data        (s_axis_tone_tdata),
    .tone_antenna     (s_axis_tone_tuser),
    .tone_last        (s_axis_tone_tlast),
    .residual_release (residual_release),
    .occasion_ready   (occasion_ready),
    .packet_error     (packet_error),
    .bank_write       (ingest_write),
    .bank_antenna     (ingest_antenna),
    .bank_address     (ingest_address),
    .bank_data        (ingest_data)
  );

  guava_rotator u_rotator (
    .clock            (core_clk),
    .reset            (core_reset),
    .scan_enable      (scan_en),
    .start            (rotator_start),
    .slot             (rotator_slot),
    .mirror           (rotator_mirror),
    .done             (rotator_done),
    .residual_enable  (rotator_residual_enable),
    .residual_antenna (rotator_residual_antenna),
    .residual_address (rotator_residual_address),
    .residual_data    (rotator_residual_data),
    .roots_enable     (rotator_roots_enable),
    .roots_address    (rotator_roots_address),
    .roots_data       (rotator_roots_data),
    .sample_valid     (rotated_valid),
    .sample_data      (rotated_data),
    .sample_real      (rotated_real)
  );

  guava_ifft u_ifft (
    .clock       (core_clk),
    .reset       (core_reset),
    .scan_enable (scan_en),
    .start       (ifft_start),
    .shift       (ifft_shift),
    .in_valid    (rotated_valid),
    .in_data     (rotated_data),
    .in_real     (rotated_real),
    .out_valid   (profile_valid),
    .out_data    (profile_data),
    .out_bin     (profile_bin),
    .out_antenna (profile_antenna),
    .out_last    (profile_last)
  );

  guava_power u_power (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .start              (power_start),
    .shift              (power_shift),
    .done               (power_done),
    .sample_valid       (profile_valid),
    .sample_data        (profile_data),
    .sample_bin         (profile_bin),
    .sample_antenna     (profile_antenna),
    .sample_last        (profile_last),
    .profile_enable     (power_profile_enable),
    .profile_write      (power_profile_write),
    .profile_address    (power_profile_address),
    .profile_write_data (power_profile_write_data),
    .profile_read_data  (profile_read_data),
    .noise_mean         (noise_mean)
  );

  guava_search u_search (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .start              (search_start),
    .neighbor_copies    (search_neighbor),
    .mirror             (search_mirror),
    .slot               (search_slot),
    .carrier            (carrier),
    .ncs                (ncs),
    .threshold_own      (threshold_own),
    .threshold_neighbor (threshold_neighbor),
    .pass_limit         (pass_limit),
    .noise_mean         (noise_mean),
    .done               (search_done),
    .profile_enable     (search_profile_enable),
    .profile_address    (search_profile_address),
    .profile_read_data  (profile_read_data),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_data        (record_data),
    .list_bins          (list_bins),
    .list_length        (list_length),
    .above_count        (above_count)
  );

  guava_capture u_capture (
    .clock          (core_clk),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .start          (capture_start),
    .pass           (capture_pass),
    .list_bins      (list_bins),
    .list_length    (list_length),
    .rebuild_gain   (rebuild_gain),
    .done           (capture_done),
    .sample_valid   (profile_valid),
    .sample_data    (profile_data),
    .sample_bin     (profile_bin),
    .sample_antenna (profile_antenna),
    .peak_valid     (peak_valid),
    .peak_bin       (peak_bin),
    .peak_delta     (peak_delta),
    .peak_amplitude (peak_amplitude)
  );

  guava_canceller u_canceller (
    .clock               (core_clk),
    .reset               (core_reset),
    .scan_enable         (scan_en),
    .start               (canceller_start),
    .slot                (canceller_slot),
    .mirror              (canceller_mirror),
    .done                (canceller_done),
    .peak_valid          (peak_valid),
    .peak_bin            (peak_bin),
    .peak_delta          (peak_delta),
    .peak_amplitude      (peak_amplitude),
    .roots_enable        (canceller_roots_enable),
    .roots_address       (canceller_roots_address),
    .roots_data          (canceller_roots_data),
    .residual_enable     (canceller_residual_enable),
    .residual_write      (canceller_residual_write),
    .residual_address    (canceller_residual_address),
    .residual_write_data (canceller_residual_write_data),
    .residual_read_data  (canceller_residual_read_data),
    .cancel_cycles       (cancel_cycles)
  );

  guava_sequencer u_sequencer (
    .clock            (core_clk),
    .reset            (core_reset),
    .scan_enable      (scan_en),
    .occasion_ready   (occasion_ready),
    .start_pending    (start_pending),
    .slot_loaded      (slot_loaded),
    .neighbor_enable  (neighbor_enable),
    .pass_limit       (pass_limit),
    .occasion_start   (occasion_start),
    .occasion_done    (occasion_done),
    .slot_in_use      (slot_in_use),
    .slot_done        (slot_done),
    .engine_busy      (engine_busy),
    .residual_release (residual_release),
    .residual_owner   (residual_owner),
    .rotator_start    (rotator_start),
    .rotator_slot     (rotator_slot),
    .rotator_mirror   (rotator_mirror),
    .rotator_done     (rotator_done),
    .ifft_start       (ifft_start),
    .power_start      (power_start),
    .power_done       (power_done),
    .search_start     (search_start),
    .search_neighbor  (search_neighbor),
    .search_mirror    (search_mirror),
    .search_slot      (search_slot),
    .search_done      (search_done),
    .list_length      (list_length),
    .above_count      (above_count),
    .capture_start    (capture_start),
    .capture_pass     (capture_pass),
    .capture_done     (capture_done),
    .canceller_start  (canceller_start),
    .canceller_slot   (canceller_slot),
    .canceller_mirror (canceller_mirror),
    .canceller_done   (canceller_done),
    .detect_end       (detect_end),
    .detect_idle      (detect_idle),
    .neighbor_left    (neighbor_left),
    .neighbor_left_last (neighbor_left_last)
  );

  guava_detect u_detect (
    .clock        (core_clk),
    .reset        (core_reset),
    .port_reset   (core_port_reset),
    .scan_enable  (scan_en),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .occasion_end (detect_end),
    .idle         (detect_idle),
    .out_valid    (m_axis_detection_tvalid),
    .out_ready    (m_axis_detection_tready),
    .out_data     (m_axis_detection_tdata),
    .out_last     (m_axis_detection_tlast),
    .neighbor_left (neighbor_left)
  );

  guava_registers u_registers (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .irq                (core_irq),
    .carrier            (carrier),
    .neighbor_enable    (neighbor_enable),
    .ncs                (ncs),
    .threshold_own      (threshold_own),
    .threshold_neighbor (threshold_neighbor),
    .pass_limit         (pass_limit),
    .ifft_shift         (ifft_shift),
    .power_shift        (power_shift),
    .rebuild_gain       (rebuild_gain),
    .occasion_ready     (occasion_ready),
    .packet_error       (packet_error),
    .start_pending      (start_pending),
    .slot_loaded        (slot_loaded),
    .occasion_start     (occasion_start),
    .occasion_done      (occasion_done),
    .slot_in_use        (slot_in_use),
    .slot_done          (slot_done),
    .engine_busy        (engine_busy),
    .noise_mean         (noise_mean),
    .above_count        (above_count),
    .cancel_cycles      (cancel_cycles),
    .neighbor_left      (neighbor_left),
    .neighbor_left_last (neighbor_left_last),
    .bank_request       (register_bank_request),
    .bank_select        (register_bank_select),
    .bank_lane_select   (register_bank_lane_select),
    .bank_antenna       (register_bank_antenna),
    .bank_write         (register_bank_write),
    .bank_address       (register_bank_address),
    .bank_write_data    (register_bank_write_data),
    .bank_grant         (register_bank_grant),
    .bank_read_valid    (register_bank_read_valid),
    .bank_read_data     (register_bank_read_data)
  );

  guava_bridge u_bridge (
    .cfg_clock         (cfg_clk),
    .cfg_reset         (cfg_reset),
    .core_reset_in_cfg (core_reset_in_cfg),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_err           (cfg_err),
    .cfg_irq           (cfg_irq),
    .core_clock        (core_clk),
    .core_reset        (core_reset),
    .cfg_reset_in_core (cfg_reset_in_core),
    .scan_enable       (scan_en),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .core_irq          (core_irq)
  );

  guava_bank_select u_bank_select (
    .clock                     (core_clk),
    .reset                     (core_reset),
    .residual_owner            (residual_owner),
    .ingest_write              (ingest_write),
    .ingest_antenna            (ingest_antenna),
    .ingest_address            (ingest_address),
    .ingest_data               (ingest_data),
    .rotator_residual_enable   (rotator_residual_enable),
    .rotator_residual_antenna  (rotator_residual_antenna),
    .rotator_residual_address  (rotator_residual_address),
    .rotator_residual_data     (rotator_residual_data),
    .rotator_roots_enable      (rotator_roots_enable),
    .rotator_roots_address     (rotator_roots_address),
    .rotator_roots_data        (rotator_roots_data),
    .canceller_roots_enable    (canceller_roots_enable),
    .canceller_roots_address   (canceller_roots_address),
    .canceller_roots_data      (canceller_roots_data),
    .canceller_residual_enable (canceller_residual_enable),
    .canceller_residual_write  (canceller_residual_write),
    .canceller_residual_address(canceller_residual_address),
    .canceller_residual_write_data (canceller_residual_write_data),
    .canceller_residual_read_data  (canceller_residual_read_data),
    .power_profile_enable      (power_profile_enable),
    .power_profile_write       (power_profile_write),
    .power_profile_address     (power_profile_address),
    .power_profile_write_data  (power_profile_write_data),
    .search_profile_enable     (search_profile_enable),
    .search_profile_address    (search_profile_address),
    .register_request          (register_bank_request),
    .register_select           (register_bank_select),
    .register_lane_select      (register_bank_lane_select),
    .register_antenna          (register_bank_antenna),
    .register_write            (register_bank_write),
    .register_address          (register_bank_address),
    .register_write_data       (register_bank_write_data),
    .register_grant            (register_bank_grant),
    .register_read_valid       (register_bank_read_valid),
    .register_read_data        (register_bank_read_data),
    .residual_enable           (residual_enable),
    .residual_write            (residual_write),
    .residual_address          (residual_address),
    .residual_write_data       (residual_write_data),
    .residual_read_data        (residual_read_data),
    .roots_enable              (roots_enable),
    .roots_write               (roots_write),
    .roots_address             (roots_address),
    .roots_write_data          (roots_write_data),
    .roots_read_data           (roots_read_data),
    .profile_enable            (profile_enable),
    .profile_write             (profile_write),
    .profile_address           (profile_address),
    .profile_write_data        (profile_write_data),
    .profile_read_data         (profile_read_data)
  );

  // residual banks, one for each antenna
  guava_sram_256x128 u_residual0 (
    .clock       (core_clk),
    .scan_enable (scan_en),
    .enable      (residual_enable[0]),
    .write       (residual_write[0]),
    .address     (residual_address[7:0]),
    .write_data  (residual_write_data[127:0]),
    .read_data   (residual_read_data[127:0])
  );

  guava_sram_256x128 u_residual1 (
    .clock       (core_clk),
    .scan_enable (scan_en),
    .enable      (residual_enable[1]),
    .write       (residual_write[1]),
    .address     (residual_address[15:8]),
    .write_data  (residual_write_data[255:128]),
    .read_data   (residual_read_data[255:128])
  );

  guava_sram_256x128 u_residual2 (
    .clock       (core_clk),
    .scan_enable (scan_en),
    .enable      (residual_enable[2]),
    .write       (residual_write[2]),
    .address     (residual_address[23:16]),
    .write_data  (residual_write_data[383:256]),
    .read_data   (residual_read_data[383:256])
  );

  guava_sram_256x128 u_residual3 (
    .clock       (core_clk),
    .scan_enable (scan_en),
    .enable      (residual_enable[3]),
    .write       (residual_write[3]),
    .address     (residual_address[31:24]),
    .write_data  (residual_write_data[511:384]),
    .read_data   (residual_read_data[511:384])
  );

  // stored roots, three slots
  guava_sram_256x128 u_roots (
    .clock       (core_clk),
    .scan_enable (scan_en),
    .enable      (roots_enable),
    .write       (roots_write),
    .address     (roots_address),
    .write_data  (roots_write_data),
    .read_data   (roots_read_data)
  );

  // power profile
  guava_sram_256x64 u_profile (
    .clock       (core_clk),
    .scan_enable (scan_en),
    .enable      (profile_enable),
    .write       (profile_write),
    .address     (profile_address),
    .write_data  (profile_write_data),
    .read_data   (profile_read_data)
  );

endmodule
