// Dump bank: holds the last segment's lags for tracking, two taps a cycle.
// The bank loads every lag at the dump edge only, through one clock gate per
// group of eight lags, and answers a tap pair one cycle later from a
// registered read mux.
module che_dump #(
  parameter int LAGS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  capture,
  input  logic [LAGS-1:0][11:0] lag_i,
  input  logic [LAGS-1:0][11:0] lag_q,
  input  logic                  tracking_busy,
  input  logic [4:0]            dump_pair,
  output logic [47:0]           dump_data
);

  localparam int GROUPS = LAGS / 8;
  localparam int PAIRS = LAGS / 2;

  logic [LAGS-1:0][11:0] bank_i;
  logic [LAGS-1:0][11:0] bank_q;

  // Bank, gated per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic gated_clk;

    che_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [7:0][11:0] group_i;
    logic [7:0][11:0] group_q;

    always_ff @(posedge gated_clk) begin
      group_i <= lag_i[8*g +: 8];
      group_q <= lag_q[8*g +: 8];
    end

    assign bank_i[8*g +: 8] = group_i;
    assign bank_q[8*g +: 8] = group_q;
  end

  // Pair read
  always_ff @(posedge clk) begin
    dump_data <= '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (dump_pair == 5'(p)) begin
        dump_data <= {bank_q[2*p+1], bank_i[2*p+1], bank_q[2*p], bank_i[2*p]};
      end
    end
  end

  // Pass 2 reads the bank until the update ends, so a capture while tracking
  // is still busy would corrupt the segment in progress.
  assert property (@(posedge clk) disable iff (!rst_n) !(capture && tracking_busy));

endmodule
