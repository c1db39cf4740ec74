// Readout of release 1.2 against its repaired copy
module readout_miter (
  input logic        rst_n,
  input logic        claim,
  input logic        release_frame,
  input logic        release_slot,
  input logic [7:0]  release_packet,
  input logic [6:0]  release_segments,
  input logic [6:0]  release_checked,
  input logic        release_full_scale,
  input logic        discard,
  input logic        discard_slot,
  input logic        bist_start,
  input logic        bist_active,
  input logic [1:0]  combined_write,
  input logic [31:0] read_data0,
  input logic [31:0] read_data1,
  input logic        readout_ready
);

  localparam logic [1:0] SLOT_FILLING   = 2'd1;
  localparam logic [1:0] SLOT_STREAMING = 2'd3;

  logic clk;
  logic first_cycle;

  readout_clock u_clock (
    .clk         (clk),
    .first_cycle (first_cycle)
  );

  // Both copies, scan enable held at 0
  logic        claim_slot[2];
  logic        claim_lost[2];
  logic [1:0]  slot_full[2];
  logic [1:0]  read_enable[2];
  logic [7:0]  read_addr[2];
  logic [31:0] readout_data[2];
  logic        readout_valid[2];
  logic        readout_last[2];

  che_readout_unrepaired u_unrepaired (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .claim              (claim),
    .claim_slot         (claim_slot[0]),
    .claim_lost         (claim_lost[0]),
    .release_frame      (release_frame),
    .release_slot       (release_slot),
    .release_packet     (release_packet),
    .release_segments   (release_segments),
    .release_checked    (release_checked),
    .release_full_scale (release_full_scale),
    .discard            (discard),
    .discard_slot       (discard_slot),
    .bist_start         (bist_start),
    .bist_active        (bist_active),
    .slot_full          (slot_full[0]),
    .read_enable        (read_enable[0]),
    .read_addr          (read_addr[0]),
    .combined_write     (combined_write),
    .read_data0         (read_data0),
    .read_data1         (read_data1),
    .readout_data       (readout_data[0]),
    .readout_valid      (readout_valid[0]),
    .readout_last       (readout_last[0]),
    .readout_ready      (readout_ready)
  );

  che_readout_repaired u_repaired (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .claim              (claim),
    .claim_slot         (claim_slot[1]),
    .claim_lost         (claim_lost[1]),
    .release_frame      (release_frame),
    .release_slot       (release_slot),
    .release_packet     (release_packet),
    .release_segments   (release_segments),
    .release_checked    (release_checked),
    .release_full_scale (release_full_scale),
    .discard            (discard),
    .discard_slot       (discard_slot),
    .bist_start         (bist_start),
    .bist_active        (bist_active),
    .slot_full          (slot_full[1]),
    .read_enable        (read_enable[1]),
    .read_addr          (read_addr[1]),
    .combined_write     (combined_write),
    .read_data0         (read_data0),
    .read_data1         (read_data1),
    .readout_data       (readout_data[1]),
    .readout_valid      (readout_valid[1]),
    .readout_last       (readout_last[1]),
    .readout_ready      (readout_ready)
  );

  // Reset in the first cycle. Reset stays free after that, so later resets
  // are covered too.
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // BIST idle
`ifndef BIST_ALLOWED
  always_comb begin
    assume (!bist_start);
    assume (!bist_active);
  end
`endif

  // Slot requests as the packet control makes them (specification, Result
  // slots). Every rule constrains a request against the slot states, so all
  // requests at 0 always meet them and no trace is cut short.
  logic [1:0][1:0] slot_state;

  assign slot_state = u_unrepaired.slot_state;

  // A packet claims a slot when the update of its last segment starts. The
  // packet before it released its frame or was dropped at the packet sync
  // that started this one, so no slot is filling.
  always_comb begin
    if (claim) begin
      assume ((slot_state[0] != SLOT_FILLING) && (slot_state[1] != SLOT_FILLING));
    end
  end

  // A frame is released only from the slot that its packet claimed, which
  // stays filling until then.
  always_comb begin
    if (release_frame) begin
      assume (slot_state[release_slot] == SLOT_FILLING);
    end
  end

  // A dropped packet returns its own filling slot to empty.
  always_comb begin
    if (discard) begin
      assume (slot_state[discard_slot] == SLOT_FILLING);
    end
  end

  // Output register data has no reset, so it is compared from the first
  // word offered on.
  logic offered;

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      offered <= 1'b0;
    end else if (readout_valid[0]) begin
      offered <= 1'b1;
    end
  end

  // Equal outputs
  always_comb begin
    assert (claim_slot[0] == claim_slot[1]);
    assert (claim_lost[0] == claim_lost[1]);
    assert (slot_full[0] == slot_full[1]);
    assert (read_enable[0] == read_enable[1]);
    assert (read_addr[0] == read_addr[1]);
    assert (readout_valid[0] == readout_valid[1]);
    assert (readout_last[0] == readout_last[1]);
    if (!first_cycle && (offered || readout_valid[0])) begin
      assert (readout_data[0] == readout_data[1]);
    end
  end

  // Invariants for the induction, proved like the outputs
`ifndef BIST_ALLOWED

  // Register views of both copies
  logic [1:0][1:0]  state_repaired;
  logic [1:0][7:0]  packet_unrepaired;
  logic [1:0][7:0]  packet_repaired;
  logic [1:0][6:0]  segments_unrepaired;
  logic [1:0][6:0]  segments_repaired;
  logic [1:0][6:0]  checked_unrepaired;
  logic [1:0][6:0]  checked_repaired;
  logic [1:0]       full_scale_unrepaired;
  logic [1:0]       full_scale_repaired;
  logic [3:0][33:0] buffer_unrepaired;
  logic [3:0][33:0] buffer_repaired;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       buffer_count;
  logic [2:0]       reserved;
  logic             request_valid;
  logic             return1_valid;
  logic             return2_valid;
  logic             reading;
  logic             streaming;
  logic             frame_slot;

  assign state_repaired = u_repaired.slot_state;
  assign packet_unrepaired = u_unrepaired.slot_packet;
  assign packet_repaired = u_repaired.slot_packet;
  assign segments_unrepaired = u_unrepaired.slot_segments;
  assign segments_repaired = u_repaired.slot_segments;
  assign checked_unrepaired = u_unrepaired.slot_checked;
  assign checked_repaired = u_repaired.slot_checked;
  assign full_scale_unrepaired = u_unrepaired.slot_full_scale;
  assign full_scale_repaired = u_repaired.slot_full_scale;
  assign buffer_unrepaired = u_unrepaired.buffer;
  assign buffer_repaired = u_repaired.buffer;
  assign read_pointer = u_unrepaired.read_pointer;
  assign write_pointer = u_unrepaired.write_pointer;
  assign buffer_count = u_unrepaired.buffer_count;
  assign reserved = u_unrepaired.reserved;
  assign request_valid = u_unrepaired.request_valid;
  assign return1_valid = u_unrepaired.return1_valid;
  assign return2_valid = u_unrepaired.return2_valid;
  assign reading = u_unrepaired.reading;
  assign streaming = u_unrepaired.streaming;
  assign frame_slot = u_unrepaired.frame_slot;

  // Buffer contents in queue order
  logic [3:0]       held;
  logic [3:0][33:0] queue;
  logic             header_held;
  logic             last_held;
  logic             last_youngest;
  logic             pipe_empty;

  always_comb begin
    header_held = 1'b0;
    last_held = 1'b0;
    last_youngest = 1'b1;
    for (int i = 0; i < 4; i++) begin
      held[i] = (3'(i) < buffer_count);
      queue[i] = buffer_unrepaired[2'(read_pointer + 2'(i))];
      if (held[i] && queue[i][33]) begin
        header_held = 1'b1;
      end
      if (held[i] && queue[i][32]) begin
        last_held = 1'b1;
        if (3'(i) != buffer_count - 3'd1) begin
          last_youngest = 1'b0;
        end
      end
    end
  end

  assign pipe_empty = !reading && !request_valid && !return1_valid && !return2_valid;

  // Same state in both copies. Flops without reset are compared only where
  // they hold a value that the copies loaded alike.
  always_comb begin
    assert (state_repaired == slot_state);
    assert (u_repaired.older_ready == u_unrepaired.older_ready);
    assert (u_repaired.reading == reading);
    assert (u_repaired.frame_slot == frame_slot);
    assert (u_repaired.results_phase == u_unrepaired.results_phase);
    assert (u_repaired.word_index == u_unrepaired.word_index);
    assert (u_repaired.frame_checked == u_unrepaired.frame_checked);
    assert (u_repaired.request_memory == u_unrepaired.request_memory);
    assert (u_repaired.request_addr == u_unrepaired.request_addr);
    assert (u_repaired.request_last == u_unrepaired.request_last);
    assert (u_repaired.return1_valid == return1_valid);
    assert (u_repaired.return2_valid == return2_valid);
    assert (u_repaired.write_pointer == write_pointer);
    assert (u_repaired.read_pointer == read_pointer);
    assert (u_repaired.buffer_count == buffer_count);
    assert (u_repaired.reserved == reserved);
    assert (u_repaired.in_frame == u_unrepaired.in_frame);
    assert (u_repaired.frame_packet == u_unrepaired.frame_packet);
    assert (u_repaired.abort_pending == u_unrepaired.abort_pending);
    assert (!u_repaired.discarded);
    for (int s = 0; s < 2; s++) begin
      if (slot_state[s][1]) begin
        assert (packet_repaired[s] == packet_unrepaired[s]);
        assert (segments_repaired[s] == segments_unrepaired[s]);
        assert (checked_repaired[s] == checked_unrepaired[s]);
        assert (full_scale_repaired[s] == full_scale_unrepaired[s]);
      end
    end
    if (return1_valid) begin
      assert (u_repaired.return1_memory == u_unrepaired.return1_memory);
      assert (u_repaired.return1_last == u_unrepaired.return1_last);
    end
    if (return2_valid) begin
      assert (u_repaired.return2_memory == u_unrepaired.return2_memory);
      assert (u_repaired.return2_last == u_unrepaired.return2_last);
    end
    for (int i = 0; i < 4; i++) begin
      if (held[i]) begin
        assert (buffer_repaired[2'(read_pointer + 2'(i))] == queue[i]);
      end
    end
  end

  // Overrun flags. The repaired copy clears its flag only when the header
  // leaves the buffer, so the two flags differ while a header waits there.
  always_comb begin
    assert (u_repaired.lost_since_start == u_unrepaired.overrun);
    if (!header_held) begin
      assert (u_repaired.overrun == u_repaired.lost_since_start);
    end
  end

  // Frame pipe
  always_comb begin
    assert (!u_unrepaired.abort_pending);
    assert (!((slot_state[0] == SLOT_STREAMING) && (slot_state[1] == SLOT_STREAMING)));
    assert (reserved <= 3'd4);
    assert (4'(reserved) == 4'(buffer_count) + 4'(request_valid) + 4'(return1_valid) + 4'(return2_valid));
    assert (write_pointer == 2'(read_pointer + 2'(buffer_count)));
    if (streaming) begin
      assert (slot_state[frame_slot] == SLOT_STREAMING);
    end else begin
      assert (pipe_empty && (buffer_count == 3'd0));
    end
    if (u_unrepaired.readout_valid && u_unrepaired.readout_last) begin
      assert (streaming);
      assert (pipe_empty && (buffer_count == 3'd0));
    end
    if (last_held) begin
      assert (last_youngest && pipe_empty);
    end
    if (return2_valid && u_unrepaired.return2_last) begin
      assert (!reading && !request_valid && !return1_valid);
    end
    if (return1_valid && u_unrepaired.return1_last) begin
      assert (!reading && !request_valid);
    end
    if (request_valid && u_unrepaired.request_last) begin
      assert (!reading);
    end
  end

  // Reached states
  always_comb begin
    cover (readout_valid[0] && u_unrepaired.in_frame);
    cover (claim && claim_lost[0]);
  end
`endif

endmodule
