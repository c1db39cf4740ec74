// Kit SRAM models with the testbench's monitors on their pins
`timescale 1ns/1ps

// One port of one SRAM, sampled at the falling edge of its clock, when the
// pins hold what the SRAM takes at the next rising edge. Sampling there keeps
// the monitor clear of the races between the clock tree and the flops at the
// pins in a zero-delay netlist.
module sram_port_monitor #(
  parameter int AddressBits = 9,
  parameter int DataBits = 64,
  parameter bit PortB = 1'b0
) (
  input logic                   clk,
  input logic                   bist_enable,
  input logic                   men,
  input logic                   wen,
  input logic                   ren,
  input logic [AddressBits-1:0] addr,
  input logic [DataBits-1:0]    mask,
  input logic                   bist_men,
  input logic                   bist_wen,
  input logic                   bist_ren,
  input logic [AddressBits-1:0] bist_addr,
  input logic [DataBits-1:0]    bist_din,
  input logic [DataBits-1:0]    bist_mask
);

  int port;

  initial
    port = sram_rules::attach($sformatf("%m"), PortB);

  // BIST_EN of this cycle and the three before, and whether the previous
  // cycle had an access
  logic [3:0] enable_seen;
  int warm;
  bit access_before;

  // open run of accesses
  int run_length;
  int run_next;
  int run_region;
  bit run_write;
  int run_last;
  int run_resets;

  function automatic void end_run();
    if (run_length != 0 && run_length != sram_rules::Pairs && !sram_rules::stopped(run_last, run_resets))
      sram_rules::fail(port, "run of accesses cut short", $sformatf("%0d %ss in region %0d, expected %0d", run_length,
                       sram_rules::pick(run_write, "write", "read"), run_region, sram_rules::Pairs));
    run_length = 0;
  endfunction

  always @(negedge clk) begin
    int cycle;
    int address;
    int region;
    int word;
    bit quiet;
    bit in_run;
    sram_rules::pins_t request;
    bit expected;

    cycle = sram_rules::cycle;
    address = int'(addr);
    region = (port < 4) ? address / 32 : (address / 32) % 8;
    word = address % 32;
    enable_seen = {enable_seen[2:0], bist_enable};

    if (port < 0 || !sram_rules::armed) begin
      warm = 0;
      access_before = 1'b0;
      run_length = 0;
    end else begin
      // no access from the cycle before a change of BIST_EN to the cycle after it
      quiet = (enable_seen[0] != enable_seen[1]) || (enable_seen[1] != enable_seen[2]) || (enable_seen[2] != enable_seen[3]);
      if (warm >= 4 && access_before && quiet)
        sram_rules::fail(port, "access next to a change of BIST_EN", $sformatf("in cycle %0d", cycle - 1));
      warm++;
      access_before = men || bist_men;

      // functional and BIST sides
      if (men && bist_men)
        sram_rules::fail(port, "functional and BIST access in one cycle", "");
      if (men && bist_enable)
        sram_rules::fail(port, "functional access while BIST_EN is 1", "");
      if (bist_men && !bist_enable)
        sram_rules::fail(port, "BIST access while BIST_EN is 0", "");

      // functional operation
      if ((wen || ren) && !men)
        sram_rules::fail(port, "WEN or REN without MEN", $sformatf("WEN %b, REN %b", wen, ren));
      if (men && wen && ren)
        sram_rules::fail(port, "write-through", $sformatf("word %0d", address));
      if (men && !wen && !ren)
        sram_rules::fail(port, "MEN without REN or WEN", "");
      if ((port == 4 || port == 5) && wen)
        sram_rules::fail(port, "write enable on the read-only port", "");
      if (men && wen && mask != '1)
        sram_rules::fail(port, "functional write with a partial mask", $sformatf("%h", mask));

      // addresses
      if (men) begin
        if (port < 4 && word >= sram_rules::Pairs)
          sram_rules::fail(port, "address out of range", $sformatf("word %0d, beyond the segment's %0d", address, sram_rules::Pairs));
        if ((port == 4 || port == 5) && !(region == 0 || region == 1 || region == 2 || region == 4))
          sram_rules::fail(port, "address out of range", $sformatf("read of word %0d, outside the copies and the slots' CIR", address));
        if (port >= 6 && wen && address >= 192)
          sram_rules::fail(port, "address out of range", $sformatf("write to the unused word %0d", address));
        if (port >= 6 && ren && !wen && !(region >= 2 && region <= 5))
          sram_rules::fail(port, "address out of range", $sformatf("read of word %0d, outside the result slots", address));
      end

      // BIST access as requested in the cycle before
      request = sram_rules::pin(cycle - 1);
      expected = sram_rules::performed(cycle - 1) && request.bist_men && (int'(request.bist_select) == port);
      if (bist_men != expected)
        sram_rules::fail(port, sram_rules::pick(bist_men, "BIST access without a performed request",
                                                "BIST request not performed"), "");
      else if (bist_men) begin
        if (bist_wen != request.bist_wen || bist_ren != request.bist_ren ||
            bist_addr != request.bist_addr[AddressBits-1:0])
          sram_rules::fail(port, "BIST access unlike its request", $sformatf("WEN %b REN %b word %0d, requested %b %b %0d",
                           bist_wen, bist_ren, bist_addr, request.bist_wen, request.bist_ren, request.bist_addr[AddressBits-1:0]));
        if (bist_wen && (bist_din != request.bist_wdata[DataBits-1:0] || bist_mask != request.bist_mask[DataBits-1:0]))
          sram_rules::fail(port, "BIST access unlike its request", $sformatf("write of %h under mask %h, requested %h under %h",
                           bist_din, bist_mask, request.bist_wdata[DataBits-1:0], request.bist_mask[DataBits-1:0]));
      end

      // Tracking and integrity stop at an accepted packet sync, and only the
      // readout's reads on port B go on.
      if (men && !(port >= 6 && ren && !wen) && cycle >= sram_rules::stop_first && cycle <= sram_rules::stop_last)
        sram_rules::fail(port, "access after an accepted packet sync", $sformatf("word %0d in cycle t + %0d after the sync in cycle t",
                         address, cycle - sram_rules::stop_sync));

      // counts
      if (men && ren)
        sram_rules::reads[port][address]++;
      if (men && wen)
        sram_rules::writes[port][address]++;
      if (bist_men)
        sram_rules::bist_accesses[port]++;
      if (men && ren && port < 4)
        sram_rules::segment_reads++;

      // Every pass runs one word a cycle from word 0 of a region. Result
      // words and the readout's reads are single accesses.
      in_run = men && (port < 6 || (wen && !ren && region != 3 && region != 5));
      if (run_length != 0 && in_run && wen == run_write && region == run_region && word == run_next) begin
        run_length++;
        run_next++;
        run_last = cycle;
      end else begin
        end_run();
        if (in_run) begin
          if (word != 0)
            sram_rules::fail(port, "run of accesses not from word 0", $sformatf("%ss from word %0d of region %0d",
                             sram_rules::pick(wen, "write", "read"), word, region));
          if (port < 4 && !wen)
            sram_rules::integrity_run_start = cycle;
          run_length = 1;
          run_next = word + 1;
          run_region = region;
          run_write = wen;
          run_last = cycle;
          run_resets = sram_rules::resets;
        end
      end
    end
  end

endmodule

// Each model is the kit's own functional core with a monitor on every port,
// so simulation keeps the kit's behaviour. The sign-off names this file as
// the model of both SRAM macros.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_port_monitor #(
    .AddressBits (9),
    .DataBits    (64),
    .PortB       (1'b0)
  ) u_port_a_monitor (
    .clk         (A_CLK),
    .bist_enable (A_BIST_EN),
    .men         (A_MEN),
    .wen         (A_WEN),
    .ren         (A_REN),
    .addr        (A_ADDR),
    .mask        (A_BM),
    .bist_men    (A_BIST_MEN),
    .bist_wen    (A_BIST_WEN),
    .bist_ren    (A_BIST_REN),
    .bist_addr   (A_BIST_ADDR),
    .bist_din    (A_BIST_DIN),
    .bist_mask   (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  sram_port_monitor #(
    .AddressBits (8),
    .DataBits    (32),
    .PortB       (1'b0)
  ) u_port_a_monitor (
    .clk         (A_CLK),
    .bist_enable (A_BIST_EN),
    .men         (A_MEN),
    .wen         (A_WEN),
    .ren         (A_REN),
    .addr        (A_ADDR),
    .mask        (A_BM),
    .bist_men    (A_BIST_MEN),
    .bist_wen    (A_BIST_WEN),
    .bist_ren    (A_BIST_REN),
    .bist_addr   (A_BIST_ADDR),
    .bist_din    (A_BIST_DIN),
    .bist_mask   (A_BIST_BM)
  );

  sram_port_monitor #(
    .AddressBits (8),
    .DataBits    (32),
    .PortB       (1'b1)
  ) u_port_b_monitor (
    .clk         (B_CLK),
    .bist_enable (B_BIST_EN),
    .men         (B_MEN),
    .wen         (B_WEN),
    .ren         (B_REN),
    .addr        (B_ADDR),
    .mask        (B_BM),
    .bist_men    (B_BIST_MEN),
    .bist_wen    (B_BIST_WEN),
    .bist_ren    (B_BIST_REN),
    .bist_addr   (B_BIST_ADDR),
    .bist_din    (B_BIST_DIN),
    .bist_mask   (B_BIST_BM)
  );

endmodule
