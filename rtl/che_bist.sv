// Shared BIST port for the six SRAMs. Every BIST input is registered at the
// pins (q1) and broadcast from there, with the memory enable decoded per SRAM
// port. bist_en runs on through q2, which drives the SRAMs' BIST enable, to
// q4, and the quiet window holds every SRAM enable low while these stages
// disagree. Read data is picked from the wrappers' read registers and
// registered once more at the bist_rdata port, where it holds until the next
// read.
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

  // Read return
  logic       read2;
  logic       read3;
  logic [2:0] select2;
  logic [7:0] source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read2 <= 1'b0;
      read3 <= 1'b0;
    end else begin
      read2 <= read1;
      read3 <= read2;
    end
  end

  always_ff @(posedge clk) begin
    select2 <= select1;
    source <= 8'd1 << select2;
  end

  // The read registers stand in the SRAM channels, far from the BIST pins, so
  // the selected word goes into a register at the port and not straight out.
  logic [63:0] selected;

  always_comb begin
    selected = '0;
    for (int m = 0; m < 4; m++) begin
      selected = selected | ({64{source[m]}} & segment_read_data[m]);
    end
    for (int m = 0; m < 2; m++) begin
      selected[31:0] = selected[31:0] | ({32{source[4 + m]}} & combined_read_data_a[m]);
      selected[31:0] = selected[31:0] | ({32{source[6 + m]}} & combined_read_data_b[m]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= 64'd0;
    end else if (read3) begin
      bist_rdata <= selected;
    end
  end

endmodule
