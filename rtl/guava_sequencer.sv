// Occasion pass sequencer

module guava_sequencer
  import guava_pkg::*;
(
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_enable,

  input  wire        occasion_ready,
  input  wire        start_pending,
  input  wire [2:0]  slot_loaded,
  input  wire [1:0]  neighbor_enable,
  input  wire [2:0]  pass_limit,
  output reg         occasion_start,
  output reg         occasion_done,
  output reg  [2:0]  slot_in_use,
  output reg  [2:0]  slot_done,
  output reg         engine_busy,
  output reg         residual_release,
  output wire [2*OWNER_COPIES-1:0] residual_owner,

  output reg         rotator_start,
  output reg  [1:0]  rotator_slot,
  output reg         rotator_mirror,
  input  wire        rotator_done,
  output reg         ifft_start,
  output reg         power_start,
  input  wire        power_done,
  output reg         search_start,
  output reg  [1:0]  search_neighbor,
  output reg         search_mirror,
  output reg  [1:0]  search_slot,
  input  wire        search_done,
  input  wire [3:0]  list_length,
  input  wire [10:0] above_count,
  output reg         capture_start,
  output reg  [1:0]  capture_pass,
  input  wire        capture_done,
  output reg         canceller_start,
  output reg  [1:0]  canceller_slot,
  output reg         canceller_mirror,
  input  wire        canceller_done,
  output reg         detect_end,
  input  wire        detect_idle,
  output reg  [1:0]  neighbor_left,
  output reg  [1:0]  neighbor_left_last
);

  // one-hot states
  localparam integer STATE_IDLE = 0;
  localparam integer STATE_BEGIN = 1;
  localparam integer STATE_NEXT_SLOT = 2;
  localparam integer STATE_SLOT_WAIT = 3;
  localparam integer STATE_CORRELATE = 4;
  localparam integer STATE_SEARCH = 5;
  localparam integer STATE_PASS_CHECK = 6;
  localparam integer STATE_CAPTURE = 7;
  localparam integer STATE_CANCEL = 8;
  localparam integer STATE_ROOT_END = 9;
  localparam integer STATE_DETECT_END = 10;
  localparam integer STATE_DETECT_WAIT = 11;
  localparam integer STATES = 12;

  localparam [1:0] OWNER_INGEST = 2'd0;
  localparam [1:0] OWNER_ROTATOR = 2'd1;
  localparam [1:0] OWNER_CANCELLER = 2'd2;

  localparam [3:0] PEAK_STEP = 4'(NPEAK);

  localparam [1:0] SLOT_NONE = 2'd3;
  localparam [1:0] SLOT_OWN = 2'd2;

  reg [STATES-1:0] state;
  reg [STATES-1:0] state_next;
  reg [1:0]  slot;
  reg        mirror;
  reg [2:0]  pass_count;
  reg [3:0]  list_taken;
  reg        rotator_seen;
  reg        power_seen;
  reg        capture_seen;

  // slot order and loaded flag
  reg [1:0] slot_following;
  reg       slot_ready;

  always @(*) begin
    case (slot)
      2'd0: slot_following = neighbor_enable[1] ? 2'd1 : SLOT_OWN;
      2'd1: slot_following = SLOT_OWN;
      2'd2: slot_following = SLOT_NONE;
      default: slot_following = neighbor_enable[0] ? 2'd0 : (neighbor_enable[1] ? 2'd1 : SLOT_OWN);
    endcase
  end

  always @(*) begin
    case (slot)
      2'd0: slot_ready = slot_loaded[0];
      2'd1: slot_ready = slot_loaded[1];
      2'd2: slot_ready = slot_loaded[2];
      default: slot_ready = 1'b0;
    endcase
  end

  // pass completions
  wire correlate_complete = (rotator_seen | rotator_done) & (power_seen | power_done);
  wire capture_complete = (rotator_seen | rotator_done) & (capture_seen | capture_done);
  wire neighbor_slot = (slot != SLOT_OWN);
  wire more_peaks = (list_length > list_taken) & (pass_count < pass_limit);

  // transitions
  wire start_fire = state[STATE_IDLE] & occasion_ready & start_pending;
  wire slot_start = state[STATE_SLOT_WAIT] & slot_ready;
  wire mirror_start = state[STATE_ROOT_END] & ~mirror;
  wire root_finish = state[STATE_ROOT_END] & mirror;
  wire issue_correlate = slot_start | mirror_start;
  wire issue_search = state[STATE_CORRELATE] & correlate_complete;
  wire issue_capture = state[STATE_PASS_CHECK] & more_peaks;
  wire issue_cancel = state[STATE_CAPTURE] & capture_complete;
  wire cancel_finish = state[STATE_CANCEL] & canceller_done;
  wire search_finish = state[STATE_SEARCH] & search_done;
  wire occasion_finish = state[STATE_NEXT_SLOT] & (slot == SLOT_OWN);
  wire detect_finish = state[STATE_DETECT_WAIT] & detect_idle;
  wire rotator_finish = (state[STATE_CORRELATE] | state[STATE_CAPTURE]) & rotator_done;

  always @(*) begin
    state_next = {STATES{1'b0}};
    state_next[STATE_IDLE] = (state[STATE_IDLE] & ~start_fire) | detect_finish;
    state_next[STATE_BEGIN] = start_fire;
    state_next[STATE_NEXT_SLOT] = state[STATE_BEGIN] | root_finish;
    state_next[STATE_SLOT_WAIT] = (state[STATE_NEXT_SLOT] & ~occasion_finish) | (state[STATE_SLOT_WAIT] & ~slot_ready);
    state_next[STATE_CORRELATE] = issue_correlate | (state[STATE_CORRELATE] & ~correlate_complete);
    state_next[STATE_SEARCH] = issue_search | (state[STATE_SEARCH] & ~search_done);
    state_next[STATE_PASS_CHECK] = (search_finish & neighbor_slot) | cancel_finish;
    state_next[STATE_CAPTURE] = issue_capture | (state[STATE_CAPTURE] & ~capture_complete);
    state_next[STATE_CANCEL] = issue_cancel | (state[STATE_CANCEL] & ~canceller_done);
    state_next[STATE_ROOT_END] = (search_finish & ~neighbor_slot) | (state[STATE_PASS_CHECK] & ~more_peaks);
    state_next[STATE_DETECT_END] = occasion_finish;
    state_next[STATE_DETECT_WAIT] = state[STATE_DETECT_END] | (state[STATE_DETECT_WAIT] & ~detect_idle);
  end

  // clock gates
  wire unit_enable = reset | engine_busy | (occasion_ready & start_pending);
  wire command_enable = reset | issue_correlate | issue_search | issue_capture | issue_cancel;
  wire unit_clock;
  wire command_clock;

  guava_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  guava_clock_gate u_command_gate (
    .clock       (clock),
    .enable      (command_enable),
    .scan_enable (scan_enable),
    .gated_clock (command_clock)
  );

  // state, position and pass counters
  always @(posedge unit_clock) begin
    if (reset) begin
      state <= {{(STATES-1){1'b0}}, 1'b1};
      slot <= SLOT_NONE;
      mirror <= 1'b0;
      pass_count <= 3'd0;
      list_taken <= 4'd0;
      rotator_seen <= 1'b0;
      power_seen <= 1'b0;
      capture_seen <= 1'b0;
    end else begin
      state <= state_next;

      if (start_fire) begin
        slot <= SLOT_NONE;
        mirror <= 1'b0;
      end else if (state[STATE_NEXT_SLOT]) begin
        slot <= slot_following;
      end

      if (mirror_start) begin
        mirror <= 1'b1;
      end else if (root_finish) begin
        mirror <= 1'b0;
      end

      if (issue_search) begin
        pass_count <= 3'd0;
        list_taken <= 4'd0;
      end else if (cancel_finish) begin
        pass_count <= pass_count + 3'd1;
        list_taken <= list_taken + PEAK_STEP;
      end

      if (issue_correlate | issue_capture) begin
        rotator_seen <= 1'b0;
        power_seen <= 1'b0;
        capture_seen <= 1'b0;
      end else begin
        rotator_seen <= rotator_seen | rotator_done;
        power_seen <= power_seen | power_done;
        capture_seen <= capture_seen | capture_done;
      end
    end
  end

  // occasion control outputs
  always @(posedge unit_clock) begin
    if (reset) begin
      occasion_start <= 1'b0;
      occasion_done <= 1'b0;
      slot_in_use <= 3'b000;
      slot_done <= 3'b000;
      engine_busy <= 1'b0;
      residual_release <= 1'b0;
      detect_end <= 1'b0;
    end else begin
      occasion_start <= start_fire;
      occasion_done <= detect_finish;
      engine_busy <= start_fire | (engine_busy & ~occasion_done);
      detect_end <= occasion_finish;
      residual_release <= rotator_finish & (slot == SLOT_OWN) & mirror;

      if (slot_start) begin
        slot_in_use <= {slot == 2'd2, slot == 2'd1, slot == 2'd0};
      end else if (root_finish) begin
        slot_in_use <= 3'b000;
      end

      if (root_finish) begin
        slot_done <= {slot == 2'd2, slot == 2'd1, slot == 2'd0};
      end else begin
        slot_done <= 3'b000;
      end
    end
  end

  // Peaks left in the residual: a neighbor search found more qualifying peaks
  // than its list keeps. The last finished occasion's flags are kept apart,
  // because the next occasion can start one cycle after occasion_done.
  wire peaks_left = search_finish & (above_count > {7'd0, list_length});

  always @(posedge unit_clock) begin
    if (reset) begin
      neighbor_left <= 2'b00;
      neighbor_left_last <= 2'b00;
    end else begin
      if (occasion_start) begin
        neighbor_left <= 2'b00;
      end else begin
        neighbor_left <= neighbor_left | {peaks_left & (slot == 2'd1), peaks_left & (slot == 2'd0)};
      end

      if (occasion_done) begin
        neighbor_left_last <= neighbor_left;
      end
    end
  end

  // Each copy of the bank owner drives one group of bank selects, to bound fanout.
  genvar copy;
  generate
    for (copy = 0; copy < OWNER_COPIES; copy = copy + 1) begin : g_owner
      reg [1:0] owner_copy;

      always @(posedge unit_clock) begin
        if (reset) begin
          owner_copy <= OWNER_INGEST;
        end else if (issue_correlate | issue_capture) begin
          owner_copy <= OWNER_ROTATOR;
        end else if (issue_cancel) begin
          owner_copy <= OWNER_CANCELLER;
        end else if (rotator_finish | cancel_finish) begin
          owner_copy <= OWNER_INGEST;
        end
      end

      assign residual_owner[2*copy +: 2] = owner_copy;
    end
  endgenerate

  // unit start pulses
  always @(posedge unit_clock) begin
    if (reset) begin
      rotator_start <= 1'b0;
      ifft_start <= 1'b0;
      power_start <= 1'b0;
      search_start <= 1'b0;
      capture_start <= 1'b0;
      canceller_start <= 1'b0;
    end else begin
      rotator_start <= issue_correlate | issue_capture;
      ifft_start <= issue_correlate | issue_capture;
      power_start <= issue_correlate;
      search_start <= issue_search;
      capture_start <= issue_capture;
      canceller_start <= issue_cancel;
    end
  end

  // Each unit gets its own copy of slot and mirror, held from its start to its done.
  always @(posedge command_clock) begin
    if (reset) begin
      rotator_slot <= 2'd0;
      rotator_mirror <= 1'b0;
      search_neighbor <= 2'b00;
      search_mirror <= 1'b0;
      search_slot <= 2'd0;
      capture_pass <= 2'd0;
      canceller_slot <= 2'd0;
      canceller_mirror <= 1'b0;
    end else begin
      if (issue_correlate | issue_capture) begin
        rotator_slot <= slot;
        rotator_mirror <= mirror | mirror_start;
      end
      if (issue_search) begin
        search_neighbor <= {2{neighbor_slot}};
        search_mirror <= mirror;
        search_slot <= slot;
      end
      if (issue_capture) begin
        capture_pass <= pass_count[1:0];
      end
      if (issue_cancel) begin
        canceller_slot <= slot;
        canceller_mirror <= mirror;
      end
    end
  end

endmodule
