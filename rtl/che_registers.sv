// Register file on clk behind the request/acknowledge port on reg_clk.
// The reg_clk side runs the host handshake and crosses one request bit to
// clk, where the access is performed on a fresh rise of that bit and answered
// with an acknowledge and held read data. A compute reset flag, cleared only
// by an echo from reg_clk, makes an access cut short by a compute reset run
// once more after it.
module che_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  // register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  // configuration
  output logic        control_enable,
  output logic [1:0]  row_position,
  output logic [6:0]  segments,
  output logic [15:0] threshold1,
  output logic [15:0] threshold2,
  output logic [15:0] threshold3,
  output logic [3:0]  k1,
  output logic [3:0]  k2,
  // status
  input  logic        packet_active,
  input  logic        integrity_active,
  input  logic        bist_active,
  input  logic [1:0]  slot_full,
  input  logic [7:0]  next_packet,
  // counted events
  input  logic        ignored_segment,
  input  logic        excess_segment,
  input  logic        lost_result,
  input  logic        dropped_packet,
  input  logic        segment_done,
  input  logic [7:0]  latency
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_SEGMENTS    = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD_A = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD_B = 8'h04;
  localparam logic [7:0] ADDR_LOOP        = 8'h05;
  localparam logic [7:0] ADDR_STATUS      = 8'h06;
  localparam logic [7:0] ADDR_COUNTS      = 8'h07;
  localparam logic [7:0] ADDR_LATENCY     = 8'h08;

  // Crossings
  logic        request;
  logic        echo;
  logic        acknowledge;
  logic        reset_done;
  logic [31:0] read_hold;
  logic        ack_seen;
  logic        reset_done_seen;
  logic        request_seen;
  logic        echo_seen;

  che_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // The compute side sends the complement of its reset flag, so that every
  // crossing flop resets to 0. After a reg_clk reset it reads as a pending
  // compute reset until the synchronizer has refilled.
  che_sync #(.WIDTH(1)) u_reset_flag_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (reset_done),
    .q     (reset_done_seen)
  );

  che_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  che_sync #(.WIDTH(1)) u_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (echo),
    .q     (echo_seen)
  );

  // Handshake on reg_clk
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_RETRY,
    PORT_DONE,
    PORT_DRAIN
  } port_state_t;

  port_state_t port_state;
  logic        reset_seen;
  logic [1:0]  sync_filled;

  assign reset_seen = !reset_done_seen;

  // Both synchronizers on reg_clk read 0 after our own reset, which would pass
  // for a low acknowledge. Drain therefore waits two edges for real samples.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  // The echo toggles on every edge that sees the compute reset with the
  // request low. The compute side counts the toggles rather than taking a
  // level, because a level left over from an earlier compute reset could
  // release it before this side has seen the new one.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_DRAIN;
      request <= 1'b0;
      echo <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (reset_seen && !request) begin
        echo <= !echo;
      end
      case (port_state)
        PORT_IDLE: begin
          if (cfg_req && !reset_seen) begin
            request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (reset_seen) begin
            request <= 1'b0;
            port_state <= PORT_RETRY;
          end else if (ack_seen) begin
            cfg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end
        PORT_RETRY: begin
          if (!reset_seen && !ack_seen) begin
            request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_DONE: begin
          if (!cfg_req) begin
            request <= 1'b0;
            port_state <= PORT_DRAIN;
          end
        end
        default: begin
          if (sync_filled[1] && !ack_seen) begin
            cfg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Held copy of the host's bus, taken as the request is raised. The compute
  // side reads these flops, so the bus crosses from this domain's registers
  // and never straight from the pins.
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge reg_clk) begin
    if ((port_state == PORT_IDLE) && cfg_req && !reset_seen) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // Read data is taken in the same edge that raises cfg_ack
  always_ff @(posedge reg_clk) begin
    if ((port_state == PORT_WAIT) && !reset_seen && ack_seen) begin
      cfg_rdata <= read_hold;
    end
  end

  // Access on clk
  logic       request_last;
  logic       echo_last;
  logic [1:0] echo_count;
  logic       serve;
  logic       access;

  // A request already up when our reset ends shows as a rise while the flag
  // is still set, so it is passed over and never served.
  assign serve = request_seen && !request_last && reset_done;

  // Up to three echo changes after our reset can predate it: the synchronizer
  // refilling, and two reg_clk edges that acted before they saw the reset.
  // The flag therefore clears on the fourth change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
      echo_last <= 1'b0;
      echo_count <= 2'd0;
      request_last <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_last <= request_seen;
      echo_last <= echo_seen;
      if (!reset_done && (echo_seen != echo_last)) begin
        echo_count <= echo_count + 2'd1;
        if (echo_count == 2'd3) begin
          reset_done <= 1'b1;
        end
      end
      access <= serve;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Held bus, taken on the synchronized request. Every later step decodes
  // these copies, so each flop that the reg_clk side's bus reaches is
  // enabled by the synchronizer alone, and the access runs a cycle later.
  logic        access_clk;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  che_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (serve),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_addr <= held_addr;
    access_wdata <= held_wdata;
  end

  // Write strobes
  logic write_strobe;
  logic write_control;
  logic write_segments;
  logic write_threshold_a;
  logic write_threshold_b;
  logic write_loop;
  logic write_counts;
  logic write_latency;

  assign write_strobe = access && access_write;
  assign write_control = write_strobe && (access_addr == ADDR_CONTROL);
  assign write_segments = write_strobe && (access_addr == ADDR_SEGMENTS);
  assign write_threshold_a = write_strobe && (access_addr == ADDR_THRESHOLD_A);
  assign write_threshold_b = write_strobe && (access_addr == ADDR_THRESHOLD_B);
  assign write_loop = write_strobe && (access_addr == ADDR_LOOP);
  assign write_counts = write_strobe && (access_addr == ADDR_COUNTS);
  assign write_latency = write_strobe && (access_addr == ADDR_LATENCY);

  // Configuration registers, each on its own gated clock. The gates also
  // open during reset: a simulator that starts with the reset already low
  // sees no reset edge, and these flops would otherwise keep their start value.
  logic [4:0] config_write;
  logic [4:0] config_clk;

  assign config_write = {write_loop, write_threshold_b, write_threshold_a, write_segments, write_control};

  for (genvar r = 0; r < 5; r++) begin : g_config_gate
    che_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_write[r] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (config_clk[r])
    );
  end

  always_ff @(posedge config_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      row_position <= 2'd0;
    end else begin
      control_enable <= access_wdata[0];
      row_position <= access_wdata[5:4];
    end
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      segments <= 7'd64;
    end else begin
      segments <= access_wdata[6:0];
    end
  end

  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      threshold1 <= 16'd0;
      threshold2 <= 16'd0;
    end else begin
      threshold1 <= access_wdata[15:0];
      threshold2 <= access_wdata[31:16];
    end
  end

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      threshold3 <= 16'd0;
    end else begin
      threshold3 <= access_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      k1 <= 4'd1;
      k2 <= 4'd3;
    end else begin
      k1 <= access_wdata[3:0];
      k2 <= access_wdata[11:8];
    end
  end

  // Counts, saturating, cleared field by field
  logic [3:0][7:0] counts;
  logic [3:0]      count_event;
  logic [3:0]      count_clear;

  assign count_event = {dropped_packet, lost_result, excess_segment, ignored_segment};

  for (genvar f = 0; f < 4; f++) begin : g_count
    assign count_clear[f] = write_counts && (access_wdata[8*f +: 8] != 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counts[f] <= 8'd0;
      end else if (count_clear[f]) begin
        counts[f] <= 8'd0;
      end else if (count_event[f] && (counts[f] != 8'hff)) begin
        counts[f] <= counts[f] + 8'd1;
      end
    end
  end

  // Latency of the segment updates
  logic [7:0] latency_longest;
  logic [7:0] latency_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_longest <= 8'd0;
      latency_last <= 8'd0;
    end else begin
      if (write_latency && (access_wdata[7:0] != 8'd0)) begin
        latency_longest <= 8'd0;
      end else if (segment_done && (latency > latency_longest)) begin
        latency_longest <= latency;
      end
      if (write_latency && (access_wdata[15:8] != 8'd0)) begin
        latency_last <= 8'd0;
      end else if (segment_done) begin
        latency_last <= latency;
      end
    end
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:          read_value = 32'h4348_4501;
      ADDR_CONTROL:     read_value = {26'd0, row_position, 3'd0, control_enable};
      ADDR_SEGMENTS:    read_value = {25'd0, segments};
      ADDR_THRESHOLD_A: read_value = {threshold2, threshold1};
      ADDR_THRESHOLD_B: read_value = {16'd0, threshold3};
      ADDR_LOOP:        read_value = {20'd0, k2, 4'd0, k1};
      ADDR_STATUS:      read_value = {16'd0, next_packet, 3'd0, slot_full, bist_active, integrity_active, packet_active};
      ADDR_COUNTS:      read_value = counts;
      ADDR_LATENCY:     read_value = {16'd0, latency_last, latency_longest};
      default:          read_value = 32'd0;
    endcase
  end

  // Read data stays put while the acknowledge is up, so reg_clk can take it
  // without a synchronizer.
  logic read_clk;

  che_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
