// Packet control: accepts packet and segment syncs, takes each packet through
// collect and integrity, and hands its frame to the readout. We decide
// acceptance from the west_ pins one cycle ahead, against the state of the
// next cycle, so the correlator registers its controls on the same edge as the
// pass-through copy. BIST, a dropped packet and a stopped integrity pass all
// abort tracking at once.
module che_control (
  input  logic        clk,
  input  logic        rst_n,
  // syncs at the pins and their pass-through copy
  input  logic        west_packet_sync,
  input  logic        west_segment_sync,
  input  logic        segment_sync,
  // configuration
  input  logic        control_enable,
  input  logic [6:0]  segments_config,
  input  logic [15:0] threshold1_config,
  input  logic [15:0] threshold2_config,
  input  logic [15:0] threshold3_config,
  input  logic [3:0]  k1_config,
  input  logic [3:0]  k2_config,
  // BIST
  input  logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_active_next,
  // correlator
  output logic        packet_accept_next,
  output logic        slot_next,
  output logic        segment_accept_next,
  output logic        segment_cancel_next,
  input  logic        segment_busy_next,
  input  logic        dump,
  // tracking
  output logic        packet_start,
  output logic [3:0]  k1,
  output logic [3:0]  k2,
  output logic [15:0] threshold1,
  output logic [15:0] threshold2,
  output logic [15:0] threshold3,
  output logic        segment_start,
  output logic [5:0]  segment,
  output logic        segment_last,
  output logic        slot,
  output logic        abort,
  input  logic        segment_done,
  output logic        integrity_start,
  output logic [6:0]  integrity_segments,
  input  logic        integrity_done,
  input  logic [6:0]  integrity_checked,
  // readout slots
  output logic        claim,
  input  logic        claim_slot,
  input  logic        claim_lost,
  output logic        release_frame,
  output logic        release_slot,
  output logic [7:0]  release_packet,
  output logic [6:0]  release_segments,
  output logic [6:0]  release_checked,
  output logic        discard,
  output logic        discard_slot,
  // status and counts
  output logic        packet_active,
  output logic        integrity_active,
  output logic [7:0]  next_packet,
  output logic        ignored_segment,
  output logic        excess_segment,
  output logic        lost_result,
  output logic        dropped_packet
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COLLECT,
    STATE_INTEGRITY
  } state_t;

  state_t      state;
  logic        packet_accept;
  logic        segment_accept;
  logic        odd_cycle;
  logic [6:0]  accepted;
  logic [6:0]  segments;
  logic [5:0]  segment_index;
  logic [7:0]  packet_number;
  logic        last_update;
  logic        claimed;
  logic        packet_slot;
  logic        integrity_pending;

  // Next state, shared by the registers and the predecode
  state_t      state_next;
  logic [6:0]  accepted_next;
  logic [6:0]  segments_next;
  logic        odd_cycle_next;
  logic [6:0]  segments_sampled;

  assign segments_sampled = ((segments_config == 7'd0) || (segments_config > 7'd64)) ? 7'd64 : segments_config;

  always_comb begin
    state_next = state;
    if (bist_active) begin
      state_next = STATE_IDLE;
    end else if (packet_accept) begin
      state_next = STATE_COLLECT;
    end else if ((state == STATE_COLLECT) && segment_done && last_update) begin
      state_next = STATE_INTEGRITY;
    end else if ((state == STATE_INTEGRITY) && integrity_done) begin
      state_next = STATE_IDLE;
    end
  end

  assign accepted_next = packet_accept ? {6'd0, segment_accept} : accepted + {6'd0, segment_accept};
  assign segments_next = packet_accept ? segments_sampled : segments;
  assign odd_cycle_next = packet_accept || !odd_cycle;

  // Predecode from the pins, for the cycle in which the pass-through
  // registers hold these syncs
  logic collect_next;
  logic segment_room_next;

  assign collect_next = (state_next == STATE_COLLECT);
  assign segment_room_next = !segment_busy_next && (accepted_next < segments_next);
  assign packet_accept_next = west_packet_sync && control_enable && !bist_active_next;
  assign slot_next = packet_accept_next || !odd_cycle_next;
  assign segment_accept_next = west_segment_sync && slot_next && !bist_active_next
                             && (packet_accept_next || (collect_next && segment_room_next));
  assign segment_cancel_next = packet_accept_next || bist_active_next;

  // Aborts
  assign abort = bist_start || (packet_accept && (state != STATE_IDLE));

  // Segment handover to tracking
  assign segment_start = dump;
  assign segment = segment_index;
  assign segment_last = ({1'b0, segment_index} == segments - 7'd1);
  assign claim = dump && segment_last;
  assign slot = claim ? claim_slot : packet_slot;
  assign integrity_start = integrity_pending && !abort;
  assign integrity_segments = segments;

  // Frame release at the end of the pass or when a packet sync stops it
  logic stop_integrity;

  assign stop_integrity = (state == STATE_INTEGRITY) && !bist_active && (integrity_done || packet_accept);
  assign release_frame = stop_integrity;
  assign release_slot = packet_slot;
  assign release_packet = packet_number;
  assign release_segments = segments;
  assign release_checked = integrity_pending ? 7'd0 : integrity_checked;

  assign discard = packet_accept && (state == STATE_COLLECT) && claimed;
  assign discard_slot = packet_slot;

  // Status and counts
  assign packet_active = (state != STATE_IDLE);
  assign integrity_active = (state == STATE_INTEGRITY);
  assign lost_result = claim && claim_lost;
  assign dropped_packet = packet_accept && (state == STATE_COLLECT);

  logic segment_refused;

  assign segment_refused = segment_sync && (state != STATE_IDLE) && !packet_accept && !segment_accept && !bist_active;
  assign ignored_segment = segment_refused && (state == STATE_COLLECT) && (accepted < segments);
  assign excess_segment = segment_refused && ((state == STATE_INTEGRITY) || (accepted >= segments));

  // Sequencing registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      packet_accept <= 1'b0;
      segment_accept <= 1'b0;
      odd_cycle <= 1'b0;
      accepted <= 7'd0;
      segments <= 7'd64;
      segment_index <= 6'd0;
      packet_number <= 8'd0;
      next_packet <= 8'd0;
      last_update <= 1'b0;
      claimed <= 1'b0;
      packet_slot <= 1'b0;
      integrity_pending <= 1'b0;
    end else begin
      state <= state_next;
      packet_accept <= packet_accept_next;
      segment_accept <= segment_accept_next;
      odd_cycle <= odd_cycle_next;
      accepted <= accepted_next;
      segments <= segments_next;
      integrity_pending <= (state == STATE_COLLECT) && (state_next == STATE_INTEGRITY);

      if (packet_accept) begin
        packet_number <= next_packet;
        next_packet <= next_packet + 8'd1;
      end

      if (segment_accept) begin
        segment_index <= packet_accept ? 6'd0 : accepted[5:0];
      end

      if (bist_active || packet_accept || stop_integrity) begin
        claimed <= 1'b0;
      end else if (claim) begin
        claimed <= 1'b1;
      end

      if (claim) begin
        packet_slot <= claim_slot;
      end

      if (bist_active || packet_accept) begin
        last_update <= 1'b0;
      end else if (claim) begin
        last_update <= 1'b1;
      end else if (segment_done) begin
        last_update <= 1'b0;
      end
    end
  end

  // Configuration sampled at the accepted packet sync, held for the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1 <= 4'd1;
      k2 <= 4'd3;
      threshold1 <= 16'd0;
      threshold2 <= 16'd0;
      threshold3 <= 16'd0;
    end else if (packet_accept) begin
      k1 <= k1_config;
      k2 <= k2_config;
      threshold1 <= threshold1_config;
      threshold2 <= threshold2_config;
      threshold3 <= threshold3_config;
    end
  end

  assign packet_start = packet_accept;

endmodule
