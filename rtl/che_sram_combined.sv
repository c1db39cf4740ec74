// Wrapper of one 256x32 two-port combined SRAM with its read registers
module che_sram_combined (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_quiet,
  // port A, read only
  input  logic        a_read,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_read_data,
  // port B
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,
  // BIST ports
  input  logic        bist_enable,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_mask
);

  logic        allow;
  logic        a_enable;
  logic        b_memory_enable;
  logic        b_write_enable;
  logic        b_read_enable;
  logic        bist_a_enable;
  logic        bist_b_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // Enable gating
  assign allow = !(test_mode || bist_quiet);
  assign a_enable = a_read && allow;
  assign b_memory_enable = b_enable && allow;
  assign b_write_enable = b_enable && b_write && allow;
  assign b_read_enable = b_enable && !b_write && allow;
  assign bist_a_enable = bist_a_men && allow;
  assign bist_b_enable = bist_b_men && allow;
  assign bist_write_enable = bist_wen && allow;
  assign bist_read_enable = bist_ren && allow;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (a_enable),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_mask),
    .B_CLK       (clk),
    .B_MEN       (b_memory_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_addr),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (bist_write_enable),
    .B_BIST_REN  (bist_read_enable),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_wdata),
    .B_BIST_BM   (bist_mask)
  );

  // Nothing may stand between DOUT and these registers.
  always_ff @(posedge clk) begin
    a_read_data <= a_dout;
    b_read_data <= b_dout;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(bist_quiet && (a_enable || b_memory_enable || b_write_enable || b_read_enable
                                                   || bist_a_enable || bist_b_enable || bist_write_enable
                                                   || bist_read_enable)));

endmodule
