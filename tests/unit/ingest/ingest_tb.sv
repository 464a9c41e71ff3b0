// Ingest unit test

module ingest_tb;

  localparam integer TONES = 839;
  localparam integer WORDS = 210;
  localparam integer TIMEOUT = 200000;

  reg clock = 1'b0;
  always #0.5 clock = ~clock;

  reg         reset = 1'b1;
  reg         scan_enable = 1'b0;
  reg         tone_valid = 1'b0;
  reg  [31:0] tone_data = 32'd0;
  reg  [1:0]  tone_antenna = 2'd0;
  reg         tone_last = 1'b0;
  reg         residual_release = 1'b0;
  wire        tone_ready;
  wire        occasion_ready;
  wire        packet_error;
  wire        bank_write;
  wire [1:0]  bank_antenna;
  wire [7:0]  bank_address;
  wire [127:0] bank_data;

  guava_ingest dut (
    .clock            (clock),
    .reset            (reset),
    .port_reset       (reset),
    .scan_enable      (scan_enable),
    .tone_valid       (tone_valid),
    .tone_ready       (tone_ready),
    .tone_data        (tone_data),
    .tone_antenna     (tone_antenna),
    .tone_last        (tone_last),
    .residual_release (residual_release),
    .occasion_ready   (occasion_ready),
    .packet_error     (packet_error),
    .bank_write       (bank_write),
    .bank_antenna     (bank_antenna),
    .bank_address     (bank_address),
    .bank_data        (bank_data)
  );

  reg [127:0] bank [0:4*256-1];
  reg [31:0]  sent [0:4*TONES-1];

  integer errors = 0;
  integer error_pulses = 0;
  integer accepted = 0;
  integer gaps = 1;
  reg     ready_before = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%0t: %s", $time, message);
  endtask

  // watch the bank port and the handshake
  always @(posedge clock) begin
    if (reset & tone_ready) begin
      fail("tready high during reset");
    end
    if (!reset) begin
      if (tone_valid & tone_ready) begin
        accepted = accepted + 1;
        if (occasion_ready) begin
          fail("beat accepted while an occasion is held");
        end
      end
      if (bank_write) begin
        bank[bank_antenna * 256 + bank_address] <= bank_data;
        if (ready_before) begin
          fail("bank written while an occasion is held");
        end
        if (bank_address > 8'd209) begin
          fail($sformatf("bank address %0d out of range", bank_address));
        end
      end
      if (packet_error) begin
        error_pulses = error_pulses + 1;
      end
    end
    ready_before <= occasion_ready;
  end

  initial begin
    #(TIMEOUT);
    fail("timeout");
    $display("BENCH FAIL %0d", errors);
    $finish;
  end

  // send beats first to first+count-1 of one packet
  task automatic send_beats(input integer antenna, input integer first, input integer count,
                            input integer last_beat, input integer change_beat);
    integer beat;
    integer idle;
    for (beat = first; beat < first + count; beat = beat + 1) begin
      idle = (gaps != 0 && ($urandom % 4) == 0) ? 1 + ($urandom % 3) : 0;
      repeat (idle) begin
        @(negedge clock);
        tone_valid = 1'b0;
      end
      @(negedge clock);
      tone_valid = 1'b1;
      tone_data = $urandom;
      tone_antenna = (change_beat >= 0 && beat >= change_beat) ? antenna[1:0] ^ 2'd1 : antenna[1:0];
      tone_last = (beat == last_beat);
      do begin
        @(posedge clock);
      end while (!tone_ready);
      if (beat < TONES) begin
        sent[antenna * TONES + beat] = tone_data;
      end
    end
    @(negedge clock);
    tone_valid = 1'b0;
    tone_last = 1'b0;
  endtask

  task automatic send_packet(input integer antenna);
    send_beats(antenna, 0, TONES, TONES - 1, -1);
  endtask

  task automatic send_occasion();
    integer antenna;
    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
      send_packet(antenna);
    end
  endtask

  task automatic wait_cycles(input integer cycles);
    repeat (cycles) @(negedge clock);
  endtask

  // compare the banks with the tones sent
  task automatic check_banks(input string name);
    integer antenna;
    integer word;
    integer lane;
    integer tone;
    reg [127:0] expected;
    integer mismatches;
    mismatches = 0;
    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
      for (word = 0; word < WORDS; word = word + 1) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
          tone = word * 4 + lane;
          expected[lane * 32 +: 32] = (tone < TONES) ? sent[antenna * TONES + tone] : 32'd0;
        end
        if (bank[antenna * 256 + word] !== expected) begin
          mismatches = mismatches + 1;
          if (mismatches <= 4) begin
            fail($sformatf("%s: antenna %0d word %0d got %h expected %h", name, antenna, word,
                           bank[antenna * 256 + word], expected));
          end
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d words differ", name, mismatches));
    end
  endtask

  task automatic expect_held(input string name, input integer pulses_before, input integer pulses);
    wait_cycles(4);
    if (!occasion_ready) begin
      fail($sformatf("%s: occasion_ready low after the fourth packet", name));
    end
    if (error_pulses - pulses_before != pulses) begin
      fail($sformatf("%s: %0d packet errors, expected %0d", name, error_pulses - pulses_before, pulses));
    end
    check_banks(name);
  endtask

  task automatic expect_not_held(input string name, input integer pulses_before, input integer pulses);
    wait_cycles(4);
    if (occasion_ready) begin
      fail($sformatf("%s: occasion_ready high", name));
    end
    if (error_pulses - pulses_before != pulses) begin
      fail($sformatf("%s: %0d packet errors, expected %0d", name, error_pulses - pulses_before, pulses));
    end
  endtask

  // hold tready low until the release, then let the next packet in
  task automatic release_occasion(input string name);
    integer cycle;
    @(negedge clock);
    tone_valid = 1'b1;
    tone_antenna = 2'd0;
    for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
      @(posedge clock);
      if (tone_ready) begin
        fail($sformatf("%s: tready high while the occasion is held", name));
      end
      @(negedge clock);
    end
    tone_valid = 1'b0;
    residual_release = 1'b1;
    @(negedge clock);
    residual_release = 1'b0;
    @(posedge clock);
    if (!tone_ready) begin
      fail($sformatf("%s: tready low after the release", name));
    end
    if (occasion_ready) begin
      fail($sformatf("%s: occasion_ready high after the release", name));
    end
  endtask

  task automatic pulse_reset(input integer cycles);
    @(negedge clock);
    reset = 1'b1;
    wait_cycles(cycles);
    reset = 1'b0;
  endtask

  integer pulses;

  initial begin
    wait_cycles(4);
    reset = 1'b0;

    $display("ingest: good occasion with gaps");
    pulses = error_pulses;
    send_occasion();
    expect_held("good", pulses, 0);
    release_occasion("good");

    $display("ingest: good occasion without gaps");
    gaps = 0;
    pulses = error_pulses;
    send_occasion();
    expect_held("dense", pulses, 0);
    release_occasion("dense");
    gaps = 1;

    $display("ingest: early tlast on antenna 1");
    pulses = error_pulses;
    send_packet(0);
    send_beats(1, 0, 500, 499, -1);
    send_packet(2);
    send_packet(3);
    expect_not_held("early", pulses, 1);
    send_occasion();
    expect_held("after early", pulses, 1);
    release_occasion("after early");

    $display("ingest: late tlast on antenna 2");
    pulses = error_pulses;
    send_packet(0);
    send_packet(1);
    send_beats(2, 0, TONES + 6, TONES + 5, -1);
    send_packet(3);
    expect_not_held("late", pulses, 1);
    send_occasion();
    expect_held("after late", pulses, 1);
    release_occasion("after late");

    $display("ingest: antenna out of order");
    pulses = error_pulses;
    send_packet(0);
    send_packet(2);
    send_packet(3);
    expect_not_held("order", pulses, 1);
    send_occasion();
    expect_held("after order", pulses, 1);
    release_occasion("after order");

    $display("ingest: tuser changes within antenna 3");
    pulses = error_pulses;
    send_packet(0);
    send_packet(1);
    send_packet(2);
    send_beats(3, 0, TONES, TONES - 1, 300);
    expect_not_held("tuser", pulses, 1);
    send_occasion();
    expect_held("after tuser", pulses, 1);
    release_occasion("after tuser");

    $display("ingest: antenna 0 restarts a partial occasion");
    pulses = error_pulses;
    send_packet(0);
    send_packet(1);
    send_occasion();
    expect_held("restart", pulses, 1);
    release_occasion("restart");

    $display("ingest: reset at beat 400 of antenna 1");
    pulses = error_pulses;
    send_packet(0);
    send_beats(1, 0, 400, TONES - 1, -1);
    @(negedge clock);
    tone_valid = 1'b1;
    pulse_reset(5);
    tone_valid = 1'b0;
    send_beats(1, 400, TONES - 400, TONES - 1, -1);
    send_packet(2);
    send_packet(3);
    expect_not_held("reset", pulses, 1);
    send_occasion();
    expect_held("after reset", pulses, 1);
    release_occasion("after reset");

    $display("ingest: reset while an occasion is held");
    send_occasion();
    wait_cycles(4);
    pulse_reset(3);
    @(posedge clock);
    if (occasion_ready) begin
      fail("occasion_ready high after reset");
    end
    wait_cycles(2);
    pulses = error_pulses;
    send_occasion();
    expect_held("after held reset", pulses, 0);
    release_occasion("after held reset");

    $display("ingest: %0d beats accepted", accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
