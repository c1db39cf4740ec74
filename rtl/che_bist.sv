// Shared BIST port for the six SRAMs. Every BIST input is registered at the
// pins (q1) and broadcast from there, with the memory enable decoded per SRAM
// port. bist_en runs on through q2, which drives the SRAMs' BIST enable, to
// q4, and the quiet window holds every SRAM enable low while these stages
// disagree.
module che_bist (
  input  logic              clk,
  input  logic              rst_n,
  // BIST pins
  input  logic              bist_en,
  input  logic [2:0]        bist_select,
  input  logic [8:0]        bist_addr,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [63:0]       bist_wdata,
  input  logic [63:0]       bist_mask,
  output logic [63:0]       bist_rdata,
  // packet control
  output logic              bist_start,
  output logic              bist_active,
  output logic              bist_active_next,
  // SRAM wrappers
  output logic              sram_bist_enable,
  output logic              sram_quiet,
  output logic [7:0]        sram_bist_men,
  output logic              sram_bist_wen,
  output logic              sram_bist_ren,
  output logic [8:0]        sram_bist_addr,
  output logic [63:0]       sram_bist_wdata,
  output logic [63:0]       sram_bist_mask,
  input  logic [3:0][63:0]  segment_read_data,
  input  logic [1:0][31:0]  combined_read_data_a,
  input  logic [1:0][31:0]  combined_read_data_b
);

  // Enable stages
  logic q1;
  logic q2;
  logic q3;
  logic q4;

  assign bist_active_next = bist_en || q1 || q2 || q3;
  assign bist_active = q1 || q2 || q3 || q4;
  assign sram_bist_enable = q2;

  // The window is registered from the stage inputs so that the wrappers'
  // AND gates see a single flop. Comparing all four stages, not only q1
  // and q4, also covers a bist_en pulse shorter than three cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q1 <= 1'b0;
      q2 <= 1'b0;
      q3 <= 1'b0;
      q4 <= 1'b0;
      bist_start <= 1'b0;
      sram_quiet <= 1'b0;
    end else begin
      q1 <= bist_en;
      q2 <= q1;
      q3 <= q2;
      q4 <= q3;
      bist_start <= bist_en && !q1;
      sram_quiet <= (bist_en != q1) || (q1 != q2) || (q2 != q3);
    end
  end

  // Access registers
  logic [2:0] select1;
  logic       read1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_men <= 8'd0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
    end else begin
      sram_bist_men <= (bist_en && bist_men) ? (8'd1 << bist_select) : 8'd0;
      sram_bist_wen <= bist_en && bist_wen;
      sram_bist_ren <= bist_en && bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    sram_bist_addr <= bist_addr;
    sram_bist_wdata <= bist_wdata;
    sram_bist_mask <= bist_mask;
    select1 <= bist_select;
  end

  assign read1 = (sram_bist_men != 8'd0) && sram_bist_ren && !sram_quiet;

  // Read return: SRAM in q1's cycle, read register two cycles later. The
  // source of bist_rdata is chosen one cycle ahead as a one-hot register,
  // one copy per 16-bit slice, so the output path is only an AND-OR behind
  // the read registers.
  logic            read2;
  logic [2:0]      select2;
  logic [3:0][8:0] source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read2 <= 1'b0;
      source <= {4{9'h100}};
    end else begin
      read2 <= read1;
      source <= {4{read2 ? {1'b0, 8'd1 << select2} : 9'h100}};
    end
  end

  always_ff @(posedge clk) begin
    select2 <= select1;
  end

  // The read shows in its own cycle straight from the read registers. The
  // register after the select keeps it on bist_rdata until the next read.
  logic [63:0] held;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      bist_rdata[b] = source[b / 16][8] && held[b];
      for (int m = 0; m < 4; m++) begin
        bist_rdata[b] = bist_rdata[b] || (source[b / 16][m] && segment_read_data[m][b]);
      end
    end
    for (int b = 0; b < 32; b++) begin
      for (int m = 0; m < 2; m++) begin
        bist_rdata[b] = bist_rdata[b] || (source[b / 16][4 + m] && combined_read_data_a[m][b]);
        bist_rdata[b] = bist_rdata[b] || (source[b / 16][6 + m] && combined_read_data_b[m][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    held <= bist_rdata;
  end

endmodule
