// Lag correlator: LAGS accumulators of 12-bit I and Q against the STS polarity window.
// In a slot cycle the lower half of each group of eight lags adds lanes 0 to 3, and in the
// next cycle the upper half adds the same lanes, so the two halves share one adder per lane.
// We decode the window and the segment controls one cycle ahead, from the west_ pins, into
// registers per group, so every adder sees only local flops.
module che_correlator #(
  parameter int LAGS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [23:0]           sample_i,
  input  logic [23:0]           sample_q,
  input  logic                  west_polarity,
  input  logic                  west_pulse,
  input  logic                  packet_accept_next,
  input  logic                  slot_next,
  input  logic                  segment_accept_next,
  input  logic                  segment_cancel_next,
  output logic                  segment_busy_next,
  output logic                  dump,
  output logic [LAGS-1:0][11:0] lag_i,
  output logic [LAGS-1:0][11:0] lag_q
);

  localparam int GROUPS = LAGS / 8;

  // Segment timing. The accept and cancel strobes arrive late from the pins,
  // so every next value below takes them in its last gate.
  logic       running;
  logic [6:0] segment_cycle;
  logic       continuing;

  assign continuing = running && (segment_cycle != 7'd127);
  assign segment_busy_next = continuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      segment_cycle <= 7'd0;
      dump <= 1'b0;
    end else begin
      running <= segment_accept_next || (continuing && !segment_cancel_next);
      if (segment_accept_next) begin
        segment_cycle <= 7'd0;
      end else if (running) begin
        segment_cycle <= segment_cycle + 7'd1;
      end
      dump <= running && (segment_cycle == 7'd127) && !segment_cancel_next;
    end
  end

  // Group controls. The upper half updates in the odd cycles of the segment,
  // and the first update of either half loads instead of adding.
  logic [1:0][GROUPS-1:0] update;
  logic [GROUPS-1:0]      upper;
  logic [GROUPS-1:0]      first;
  logic                   staying;

  assign staying = continuing && !segment_cancel_next && !segment_accept_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= '0;
      upper <= '0;
      first <= '0;
    end else begin
      update[0] <= {GROUPS{segment_accept_next || (staying && segment_cycle[0])}};
      update[1] <= {GROUPS{staying && !segment_cycle[0]}};
      upper <= {GROUPS{!segment_accept_next && !segment_cycle[0]}};
      first <= {GROUPS{segment_accept_next || (staying && (segment_cycle == 7'd0))}};
    end
  end

  // Polarity window, one entry per group. Entries that no group reads are
  // not built.
  logic [GROUPS-1:0] window_on;
  logic [GROUPS-1:0] window_negative;

  always_ff @(posedge clk) begin
    if (packet_accept_next) begin
      window_on <= {{(GROUPS-1){1'b0}}, west_pulse};
      window_negative <= {{(GROUPS-1){1'b0}}, west_polarity};
    end else if (slot_next) begin
      window_on <= {window_on[GROUPS-2:0], west_pulse};
      window_negative <= {window_negative[GROUPS-2:0], west_polarity};
    end
  end

  // One accumulation step: load or add the signed term, then clamp. A
  // negative term enters as the inverted sample plus a carry in, which keeps
  // the step to one adder.
  function automatic logic [11:0] accumulate(
    input logic [11:0] sum,
    input logic [5:0]  sample,
    input logic        on,
    input logic        negative,
    input logic        load
  );
    logic [12:0] base;
    logic [12:0] operand;
    logic [12:0] total;
    base = load ? 13'd0 : {sum[11], sum};
    operand = on ? ({{7{sample[5]}}, sample} ^ {13{negative}}) : 13'd0;
    total = base + operand + {12'd0, on && negative};
    if (total[12] == total[11]) begin
      accumulate = total[11:0];
    end else if (total[12]) begin
      accumulate = 12'h800;
    end else begin
      accumulate = 12'h7ff;
    end
  endfunction

  // Accumulators, clock gated per half-group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0] gated_clk;

    for (genvar h = 0; h < 2; h++) begin : g_half
      che_clock_gate u_gate (
        .clk       (clk),
        .enable    (update[h][g]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk[h])
      );
    end

    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [11:0] lower_i;
      logic [11:0] lower_q;
      logic [11:0] upper_i;
      logic [11:0] upper_q;
      logic [11:0] next_i;
      logic [11:0] next_q;

      assign next_i = accumulate(upper[g] ? upper_i : lower_i, sample_i[6*l +: 6], window_on[g], window_negative[g], first[g]);
      assign next_q = accumulate(upper[g] ? upper_q : lower_q, sample_q[6*l +: 6], window_on[g], window_negative[g], first[g]);

      always_ff @(posedge gated_clk[0]) begin
        lower_i <= next_i;
        lower_q <= next_q;
      end

      always_ff @(posedge gated_clk[1]) begin
        upper_i <= next_i;
        upper_q <= next_q;
      end

      assign lag_i[8*g + l] = lower_i;
      assign lag_q[8*g + l] = lower_q;
      assign lag_i[8*g + 4 + l] = upper_i;
      assign lag_q[8*g + 4 + l] = upper_q;
    end
  end

endmodule
