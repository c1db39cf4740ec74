// Shared BIST port for the six SRAMs.
// Every BIST input is registered at the pins (q1) and broadcast from there,
// with the memory enable decoded per SRAM port. bist_en runs on through
// q2, which drives the SRAMs' BIST enable, and q3 and q4; the quiet window
// holds every SRAM enable low while these stages disagree. Read data comes
// back from the wrappers' read registers and is selected onto bist_rdata.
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

  // Read return: SRAM in q1's cycle, read register two cycles later
  logic       read2;
  logic       read3;
  logic [2:0] select2;
  logic [2:0] select3;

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
    select3 <= select2;
  end

  logic [63:0] selected;

  always_comb begin
    case (select3)
      3'd0:    selected = segment_read_data[0];
      3'd1:    selected = segment_read_data[1];
      3'd2:    selected = segment_read_data[2];
      3'd3:    selected = segment_read_data[3];
      3'd4:    selected = {32'd0, combined_read_data_a[0]};
      3'd5:    selected = {32'd0, combined_read_data_a[1]};
      3'd6:    selected = {32'd0, combined_read_data_b[0]};
      default: selected = {32'd0, combined_read_data_b[1]};
    endcase
  end

  // The read shows straight from the select in its own cycle and is held
  // in a register after it, so bist_rdata keeps its value between reads.
  logic [63:0] held;

  always_ff @(posedge clk) begin
    if (read3) begin
      held <= selected;
    end
  end

  assign bist_rdata = read3 ? selected : held;

endmodule
