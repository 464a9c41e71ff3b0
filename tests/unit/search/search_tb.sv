// Window search test

module search_tb;

  import guava_pkg::*;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg         reset = 1'b1;
  reg         start = 1'b0;
  reg         neighbor = 1'b0;
  reg         mirror = 1'b0;
  reg  [1:0]  slot = 2'd0;
  reg  [3:0]  carrier = 4'd0;
  reg  [9:0]  ncs = 10'd0;
  reg  [15:0] threshold_own = 16'd0;
  reg  [15:0] threshold_neighbor = 16'd0;
  reg  [2:0]  pass_limit = 3'd0;
  reg  [15:0] noise_mean = 16'd0;
  reg         record_ready = 1'b0;

  wire        done;
  wire        profile_enable;
  wire [7:0]  profile_address;
  wire [63:0] profile_read_data;
  wire        record_valid;
  wire [63:0] record_data;
  wire [LIST_DEPTH*10-1:0] list_bins;
  wire [3:0]  list_length;
  wire [10:0] above_count;

  guava_search dut (
    .clock              (clock),
    .reset              (reset),
    .scan_enable        (1'b0),
    .start              (start),
    .neighbor_copies    ({2{neighbor}}),
    .mirror             (mirror),
    .slot               (slot),
    .carrier            (carrier),
    .ncs                (ncs),
    .threshold_own      (threshold_own),
    .threshold_neighbor (threshold_neighbor),
    .pass_limit         (pass_limit),
    .noise_mean         (noise_mean),
    .done               (done),
    .profile_enable     (profile_enable),
    .profile_address    (profile_address),
    .profile_read_data  (profile_read_data),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_data        (record_data),
    .list_bins          (list_bins),
    .list_length        (list_length),
    .above_count        (above_count)
  );

  // profile bank, loaded by the testbench between searches
  reg        load = 1'b0;
  reg [7:0]  load_address = 8'd0;
  reg [63:0] load_data = 64'd0;

  guava_sram_256x64 u_profile (
    .clock       (clock),
    .scan_enable (1'b0),
    .enable      (load | profile_enable),
    .write       (load),
    .address     (load ? load_address : profile_address),
    .write_data  (load_data),
    .read_data   (profile_read_data)
  );

  reg [63:0] words [0:65535];
  string     vectors;
  integer    handle;
  string     name;
  integer    pointer;
  integer    case_number;
  integer    errors = 0;
  integer    expected_count;
  integer    expected_above;
  integer    ready_mode;
  integer    received;
  integer    cycles;
  integer    done_count;
  integer    burst;
  integer    limit;
  integer    entry;
  integer    word;
  integer    stall_cycles;
  reg [63:0] settings;
  reg [LIST_DEPTH*10-1:0] saved_bins;
  reg [3:0]  saved_length;
  reg [63:0] held_data;
  reg        held;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("case %0d (%s): %s", case_number, name, message);
  endtask

  // choose the record port's ready for the next edge
  task automatic drive_ready;
    case (ready_mode)
      0: record_ready = 1'b1;
      1: record_ready = ($urandom % 4) != 0;
      default: begin
        if (burst == 0) begin
          record_ready = ~record_ready;
          burst = record_ready ? 1 + ($urandom % 20) : 1 + ($urandom % 300);
        end
        burst = burst - 1;
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({vectors, "/cases.hex"}, words);
    handle = $fopen({vectors, "/names.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "no names.txt");
    end

    repeat (4) @(negedge clock);
    reset = 1'b0;
    @(negedge clock);

    pointer = 0;
    case_number = 0;
    while (words[pointer] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      void'($fgets(name, handle));
      name = name.substr(0, name.len() - 2);
      settings = words[pointer];
      expected_count = words[pointer + 1][15:0];
      ready_mode = words[pointer + 1][19:16];
      expected_above = settings[31:21];
      pointer = pointer + 2;

      // load the profile
      for (word = 0; word < 256; word = word + 1) begin
        if (profile_enable) begin
          fail("profile read while idle");
        end
        load = 1'b1;
        load_address = word[7:0];
        load_data = words[pointer + word];
        @(negedge clock);
      end
      load = 1'b0;
      pointer = pointer + 256;

      // start the search
      neighbor = settings[0];
      mirror = settings[1];
      slot = settings[3:2];
      carrier = settings[7:4];
      ncs = settings[17:8];
      pass_limit = settings[20:18];
      noise_mean = settings[47:32];
      threshold_own = neighbor ? 16'hDEAD : settings[63:48];
      threshold_neighbor = neighbor ? settings[63:48] : 16'hBEEF;
      start = 1'b1;
      @(negedge clock);
      start = 1'b0;

      received = 0;
      cycles = 1;
      done_count = 0;
      burst = 0;
      held = 1'b0;
      stall_cycles = 0;
      record_ready = 1'b0;
      while (done_count == 0 && cycles < 400000) begin
        if (held && (!record_valid || record_data !== held_data)) begin
          fail("record changed before it was accepted");
        end
        drive_ready();
        if (record_valid) begin
          if (neighbor) begin
            fail("record from a neighbor search");
          end
          if (record_ready) begin
            if (received >= expected_count) begin
              fail($sformatf("extra record %h", record_data));
            end else if (record_data !== words[pointer + received]) begin
              fail($sformatf("record %0d: got %h expected %h", received, record_data, words[pointer + received]));
            end
            received = received + 1;
            held = 1'b0;
          end else begin
            held = 1'b1;
            held_data = record_data;
            stall_cycles = stall_cycles + 1;
          end
        end
        @(negedge clock);
        cycles = cycles + 1;
        if (done) begin
          done_count = done_count + 1;
        end
      end
      record_ready = 1'b0;

      // done must be a single pulse
      @(negedge clock);
      if (done) begin
        fail("done longer than one cycle");
      end
      if (done_count == 0) begin
        fail("no done");
      end
      if (record_valid) begin
        fail("record pending after done");
      end

      if (!neighbor && received != expected_count) begin
        fail($sformatf("%0d records, expected %0d", received, expected_count));
      end
      if (above_count !== expected_above[10:0]) begin
        fail($sformatf("above count %0d, expected %0d", above_count, expected_above));
      end
      // an own-root search leaves the list alone
      if (!neighbor && case_number > 0 && (list_bins !== saved_bins || list_length !== saved_length)) begin
        fail("list changed by an own-root search");
      end
      saved_bins = list_bins;
      saved_length = list_length;
      if (neighbor) begin
        if (list_length !== expected_count[3:0]) begin
          fail($sformatf("list length %0d, expected %0d", list_length, expected_count));
        end
        for (entry = 0; entry < LIST_DEPTH; entry = entry + 1) begin
          if (entry < expected_count) begin
            if (list_bins[entry * 10 +: 10] !== words[pointer + entry][9:0]) begin
              fail($sformatf("entry %0d: bin %0d, expected %0d", entry, list_bins[entry * 10 +: 10], words[pointer + entry]));
            end
          end else if (list_bins[entry * 10 +: 10] !== 10'd0) begin
            fail($sformatf("unused entry %0d holds %0d", entry, list_bins[entry * 10 +: 10]));
          end
        end
      end
      $display("search: case %0d %s: %0d results, %0d peaks, %0d cycles, %0d stalled",
               case_number, name, expected_count, expected_above, cycles, stall_cycles);

      pointer = pointer + expected_count;
      case_number = case_number + 1;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
