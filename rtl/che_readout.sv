// Readout: keeps the two result slots and streams one ready slot at a time as
// a frame of header, LAGS combined taps and integrity results. Words are read
// one at a time through port B of the combined SRAMs into a four-word
// prefetch buffer, and a read that loses port B to a tracking write waits a
// cycle. When BIST starts, the word on offer stays until taken and an aborted
// frame word closes a frame that has begun.
module che_readout #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // slot requests from the packet control
  input  logic        claim,
  output logic        claim_slot,
  output logic        claim_lost,
  input  logic        release_frame,
  input  logic        release_slot,
  input  logic [7:0]  release_packet,
  input  logic [6:0]  release_segments,
  input  logic [6:0]  release_checked,
  input  logic        discard,
  input  logic        discard_slot,
  input  logic        bist_start,
  input  logic        bist_active,
  output logic [1:0]  slot_full,
  // combined SRAMs, port B
  output logic [1:0]  read_enable,
  output logic [7:0]  read_addr,
  input  logic [1:0]  combined_write,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  // stream
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready
);

  localparam logic [1:0] SLOT_EMPTY     = 2'd0;
  localparam logic [1:0] SLOT_FILLING   = 2'd1;
  localparam logic [1:0] SLOT_READY     = 2'd2;
  localparam logic [1:0] SLOT_STREAMING = 2'd3;

  localparam int DEPTH = 4;

  // Slot state
  logic [1:0][1:0] slot_state;
  logic [1:0][7:0] slot_packet;
  logic [1:0][6:0] slot_segments;
  logic [1:0][6:0] slot_checked;
  logic            older_ready;
  logic            overrun;

  // Frame sequencer
  logic            reading;
  logic            frame_slot;
  logic            results_phase;
  logic [6:0]      word_index;
  logic [6:0]      frame_checked;

  // Read request and return pipe
  logic            request_valid;
  logic            request_memory;
  logic [7:0]      request_addr;
  logic            request_last;
  logic            return1_valid;
  logic            return1_memory;
  logic            return1_last;
  logic            return2_valid;
  logic            return2_memory;
  logic            return2_last;

  // Prefetch buffer, words with head and last marks
  logic [DEPTH-1:0][33:0] buffer;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             buffer_count;
  logic [2:0]             reserved;

  // Output register
  logic            in_frame;
  logic [7:0]      frame_packet;
  logic            abort_pending;

  // Frame start
  logic            start;
  logic            start_slot;
  logic [1:0]      slot_ready;
  logic            streaming;

  assign slot_ready[0] = (slot_state[0] == SLOT_READY);
  assign slot_ready[1] = (slot_state[1] == SLOT_READY);
  assign streaming = (slot_state[0] == SLOT_STREAMING) || (slot_state[1] == SLOT_STREAMING);
  assign start_slot = slot_ready[older_ready] ? older_ready : !older_ready;

  // Output moves and buffer pops
  logic            output_free;
  logic            abort_now;
  logic            pop;
  logic            push_data;
  logic            push;
  logic            room;

  assign output_free = !readout_valid || readout_ready;
  assign abort_now = abort_pending || (bist_start && in_frame);
  assign pop = output_free && !abort_now && !bist_start && (buffer_count != 3'd0);
  assign room = (reserved < 3'(DEPTH)) || pop;
  assign start = !bist_active && !streaming && (slot_ready != 2'b00) && room;
  assign push_data = return2_valid && !bist_start;
  assign push = start || push_data;

  // Claim: an empty slot first, else the ready one that is not starting now
  logic [1:0][1:0] slot_seen;

  always_comb begin
    slot_seen = slot_state;
    if (start) begin
      slot_seen[start_slot] = SLOT_STREAMING;
    end
  end

  always_comb begin
    if (slot_seen[0] == SLOT_EMPTY) begin
      claim_slot = 1'b0;
    end else if (slot_seen[1] == SLOT_EMPTY) begin
      claim_slot = 1'b1;
    end else if (slot_seen[0] == SLOT_READY) begin
      claim_slot = 1'b0;
    end else begin
      claim_slot = 1'b1;
    end
  end

  assign claim_lost = (slot_seen[claim_slot] == SLOT_READY);

  assign slot_full[0] = slot_state[0][1];
  assign slot_full[1] = slot_state[1][1];

  // Read issue
  logic            request_accept;
  logic            issue;
  logic            taps_end;
  logic            results_end;
  logic [7:0]      region_base;

  assign request_accept = request_valid && !combined_write[request_memory];
  assign issue = reading && (!request_valid || request_accept) && room && !bist_active;
  assign taps_end = !results_phase && (word_index == 7'(LAGS - 1));
  assign results_end = results_phase && (word_index == frame_checked - 7'd1);
  assign region_base = {frame_slot, !frame_slot, results_phase, 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      frame_slot <= 1'b0;
      results_phase <= 1'b0;
      word_index <= 7'd0;
      frame_checked <= 7'd0;
      read_enable <= 2'b00;
      request_memory <= 1'b0;
      request_addr <= 8'd0;
      request_last <= 1'b0;
    end else if (bist_start) begin
      reading <= 1'b0;
      read_enable <= 2'b00;
    end else begin
      if (start) begin
        reading <= 1'b1;
        frame_slot <= start_slot;
        results_phase <= 1'b0;
        word_index <= 7'd0;
        frame_checked <= slot_checked[start_slot];
      end else if (issue) begin
        request_memory <= word_index[0];
        request_addr <= region_base + {2'd0, word_index[6:1]};
        request_last <= results_end || (taps_end && (frame_checked == 7'd0));
        if (results_end || (taps_end && (frame_checked == 7'd0))) begin
          reading <= 1'b0;
        end else if (taps_end) begin
          results_phase <= 1'b1;
          word_index <= 7'd0;
        end else begin
          word_index <= word_index + 7'd1;
        end
      end

      if (issue) begin
        read_enable <= {word_index[0], !word_index[0]};
      end else if (request_accept) begin
        read_enable <= 2'b00;
      end
    end
  end

  assign request_valid = (read_enable != 2'b00);
  assign read_addr = request_addr;

  // Return pipe, matching the two cycles from address to read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= request_accept && !bist_start;
      return2_valid <= return1_valid && !bist_start;
    end
  end

  always_ff @(posedge clk) begin
    return1_memory <= request_memory;
    return1_last <= request_last;
    return2_memory <= return1_memory;
    return2_last <= return1_last;
  end

  // Header of the starting frame
  logic [31:0] header;
  logic        complete;

  assign complete = (slot_checked[start_slot] == slot_segments[start_slot]);
  assign header = {slot_packet[start_slot], 1'b0, slot_segments[start_slot], 1'b0, slot_checked[start_slot],
                   complete, overrun, 6'd0};

  // Prefetch buffer entries, each on its own gated clock
  logic [33:0] push_word;

  assign push_word = start ? {2'b10, header} : {1'b0, return2_last, return2_memory ? read_data1 : read_data0};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    che_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [33:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_word;
    end

    assign buffer[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
      reserved <= 3'd0;
    end else if (bist_start) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
      reserved <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, push} - {2'd0, pop};
      reserved <= reserved + {2'd0, start || issue} - {2'd0, pop};
    end
  end

  // Output register
  logic [33:0] head_word;
  logic        load;
  logic        output_clk;

  assign head_word = buffer[read_pointer];
  assign load = abort_now ? output_free : pop;

  che_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (abort_now) begin
      readout_data <= {frame_packet, 18'd0, 1'b1, 5'd0};
    end else begin
      readout_data <= head_word[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
      in_frame <= 1'b0;
      frame_packet <= 8'd0;
      abort_pending <= 1'b0;
    end else begin
      if (abort_now && output_free) begin
        readout_valid <= 1'b1;
        readout_last <= 1'b1;
        in_frame <= 1'b0;
        abort_pending <= 1'b0;
      end else if (pop) begin
        readout_valid <= 1'b1;
        readout_last <= head_word[32];
        if (head_word[33]) begin
          in_frame <= 1'b1;
          frame_packet <= head_word[31:24];
        end else if (head_word[32]) begin
          in_frame <= 1'b0;
        end
      end else begin
        abort_pending <= abort_now;
        if (output_free) begin
          readout_valid <= 1'b0;
        end
      end
    end
  end

  // Slot states and frame headers. A slot streams until its last word has
  // moved, so only one slot streams at a time.
  logic frame_done;

  assign frame_done = readout_valid && readout_ready && readout_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= {SLOT_EMPTY, SLOT_EMPTY};
      older_ready <= 1'b0;
      overrun <= 1'b0;
    end else if (bist_start) begin
      slot_state <= {SLOT_EMPTY, SLOT_EMPTY};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (claim && (claim_slot == 1'(s))) begin
          slot_state[s] <= SLOT_FILLING;
        end else if (discard && (discard_slot == 1'(s))) begin
          slot_state[s] <= SLOT_EMPTY;
        end else if (release_frame && (release_slot == 1'(s))) begin
          slot_state[s] <= SLOT_READY;
        end else if (start && (start_slot == 1'(s))) begin
          slot_state[s] <= SLOT_STREAMING;
        end else if (frame_done && (frame_slot == 1'(s)) && (slot_state[s] == SLOT_STREAMING)) begin
          slot_state[s] <= SLOT_EMPTY;
        end
      end

      if (release_frame && !slot_ready[!release_slot]) begin
        older_ready <= release_slot;
      end

      if (claim && claim_lost) begin
        overrun <= 1'b1;
      end else if (start) begin
        overrun <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_frame) begin
      slot_packet[release_slot] <= release_packet;
      slot_segments[release_slot] <= release_segments;
      slot_checked[release_slot] <= release_checked;
    end
  end

  // A claim must never take a slot that is filling or being read out
  assert property (@(posedge clk) disable iff (!rst_n) !(claim && (slot_seen[claim_slot] != SLOT_EMPTY) && !claim_lost));

endmodule
