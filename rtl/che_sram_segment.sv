// Wrapper of one 512x64 single-port segment SRAM with its read register
module che_sram_segment (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_quiet,
  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  // BIST port
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_mask
);

  logic        allow;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [63:0] dout;

  // Enable gating
  assign allow = !(test_mode || bist_quiet);
  assign memory_enable = enable && allow;
  assign write_enable = enable && write && allow;
  assign read_enable = enable && !write && allow;
  assign bist_memory_enable = bist_men && allow;
  assign bist_write_enable = bist_wen && allow;
  assign bist_read_enable = bist_ren && allow;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_mask)
  );

  // Clock to output leaves little of the cycle, so nothing may stand
  // between DOUT and this register.
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(bist_quiet && (memory_enable || bist_memory_enable || write_enable
                                                   || read_enable || bist_write_enable || bist_read_enable)));

endmodule
