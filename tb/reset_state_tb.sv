// Four-state reset check of sts_che: no control output unknown after reset
`timescale 1ns/1ps

module reset_state_tb;

  localparam realtime CLK_PERIOD = 8.012ns;
  localparam realtime REG_PERIOD = 26.041ns;
  localparam int RESET_REG_CYCLES = 4;
  localparam int SYNC_EDGES = 2;
  localparam int IDLE_CYCLES = 300;
  localparam int AFTER_READ_CYCLES = 100;
  localparam int ACK_TIMEOUT = 40;
  localparam logic [31:0] ID_VALUE = 32'h43484501;
  localparam int REPORT_LIMIT = 5;

  // Ports
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [23:0] sample_i = '0;
  logic [23:0] sample_q = '0;
  logic        west_polarity = 1'b0;
  logic        west_pulse = 1'b0;
  logic        west_segment_sync = 1'b0;
  logic        west_packet_sync = 1'b0;
  logic        east_polarity;
  logic        east_pulse;
  logic        east_segment_sync;
  logic        east_packet_sync;
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        readout_last;
  logic        readout_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_select = '0;
  logic [8:0]  bist_addr = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_mask = '0;
  logic [63:0] bist_rdata;

  sts_che dut (.*);

  // Clocks, reg_clk a third of its period late so that no edges meet at 0
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(REG_PERIOD / 3);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // Windows of the checks
  bit compute_armed = 1'b0;
  bit register_armed = 1'b0;
  bit read_checked = 1'b0;
  int failures = 0;
  int clk_cycles = 0;
  int reg_cycles = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;
  always @(posedge reg_clk) reg_cycles <= reg_cycles + 1;

  // One unknown-value record per control output
  typedef struct {
    string   name;
    int      bad_samples;
    realtime first_known;
    realtime first_bad;
  } record_t;

  localparam int OUTPUTS = 8;
  localparam int READOUT_VALID = 0;
  localparam int READOUT_LAST = 1;
  localparam int CFG_ACK = 2;
  localparam int EAST_POLARITY = 3;
  localparam int EAST_PULSE = 4;
  localparam int EAST_SEGMENT_SYNC = 5;
  localparam int EAST_PACKET_SYNC = 6;
  localparam int SCAN_OUT = 7;

  record_t records [OUTPUTS];

  initial begin
    records[READOUT_VALID].name = "readout_valid";
    records[READOUT_LAST].name = "readout_last";
    records[CFG_ACK].name = "cfg_ack";
    records[EAST_POLARITY].name = "east_polarity";
    records[EAST_PULSE].name = "east_pulse";
    records[EAST_SEGMENT_SYNC].name = "east_segment_sync";
    records[EAST_PACKET_SYNC].name = "east_packet_sync";
    records[SCAN_OUT].name = "scan_out";
    foreach (records[m]) begin
      records[m].bad_samples = 0;
      records[m].first_known = -1;
      records[m].first_bad = -1;
    end
  end

  task automatic sample(int index, logic [7:0] value, bit armed);
    if (!$isunknown(value)) begin
      if (records[index].first_known < 0) begin
        records[index].first_known = $realtime;
      end
      return;
    end
    if (!armed) begin
      return;
    end
    records[index].bad_samples++;
    if (records[index].first_bad < 0) begin
      records[index].first_bad = $realtime;
    end
    failures++;
    if (records[index].bad_samples <= REPORT_LIMIT) begin
      $error("RESET STATE FAIL %s is %b at %0.3f ns", records[index].name, value, $realtime);
    end
  endtask

  // Outputs are sampled at both edges of their own clock. The east_ pins
  // and scan_out are checked once the first rising edge has passed, since
  // west_ is known from time 0 and the pass-through has no reset.
  always @(posedge clk or negedge clk) begin
    sample(READOUT_VALID, 8'(readout_valid), compute_armed);
    sample(READOUT_LAST, 8'(readout_last), compute_armed);
    sample(EAST_POLARITY, 8'(east_polarity), clk_cycles >= 1);
    sample(EAST_PULSE, 8'(east_pulse), clk_cycles >= 1);
    sample(EAST_SEGMENT_SYNC, 8'(east_segment_sync), clk_cycles >= 1);
    sample(EAST_PACKET_SYNC, 8'(east_packet_sync), clk_cycles >= 1);
    sample(SCAN_OUT, scan_out, clk_cycles >= 1);
    if (compute_armed && readout_valid === 1'b1 && $isunknown(readout_data)) begin
      failures++;
      $error("RESET STATE FAIL readout_data is %h while readout_valid at %0.3f ns", readout_data, $realtime);
    end
  end

  always @(posedge reg_clk or negedge reg_clk) begin
    sample(CFG_ACK, 8'(cfg_ack), register_armed);
  end

  function automatic int unknown_bits(logic [63:0] value);
    int count = 0;
    for (int b = 0; b < 64; b++) begin
      if ($isunknown(value[b])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_data(string when);
    $display("data outputs %s: readout_data %0d of 32 bits unknown, cfg_rdata %0d of 32, bist_rdata %0d of 64",
             when, unknown_bits(64'(readout_data)), unknown_bits(64'(cfg_rdata)), unknown_bits(bist_rdata));
  endtask

  // Register read, four-phase on reg_clk, driven on the falling edge
  task automatic read_register(logic [7:0] index, logic [31:0] expected);
    int waited = 0;

    @(negedge reg_clk);
    cfg_write = 1'b0;
    cfg_addr = index;
    cfg_wdata = '1;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        failures++;
        $error("RESET STATE FAIL no cfg_ack %0d reg_clk cycles after the read request", ACK_TIMEOUT);
        cfg_req = 1'b0;
        return;
      end
    end
    $display("read of index %0d acknowledged after %0d reg_clk cycles: cfg_rdata %h", index, waited, cfg_rdata);
    read_checked = 1'b1;
    if (cfg_rdata !== expected) begin
      failures++;
      $error("RESET STATE FAIL cfg_rdata is %h, expected %h", cfg_rdata, expected);
    end

    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        failures++;
        $error("RESET STATE FAIL cfg_ack still high %0d reg_clk cycles after the request fell", ACK_TIMEOUT);
        return;
      end
    end
    cfg_addr = '0;
    cfg_wdata = '0;
    read_checked = 1'b0;
  endtask

  // Read data must stay known while cfg_ack answers the read
  always @(posedge reg_clk) begin
    if (read_checked && cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
      failures++;
      $error("RESET STATE FAIL cfg_rdata is %h while cfg_ack at %0.3f ns", cfg_rdata, $realtime);
    end
  end

  // Both resets are asserted before the first clock edge, held for a few
  // cycles of both clocks, and released on a falling edge of their own clock.
  initial begin
    #1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("resets released: reg_rst_n after %0d reg_clk edges, rst_n after %0d clk edges, at %0.3f ns",
             reg_cycles, clk_cycles, $realtime);
  end

  initial begin
    @(posedge rst_n);
    repeat (SYNC_EDGES + 1) @(posedge clk);
    compute_armed = 1'b1;
    $display("compute checks armed at %0.3f ns", $realtime);
  end

  initial begin
    @(posedge reg_rst_n);
    repeat (SYNC_EDGES + 1) @(posedge reg_clk);
    register_armed = 1'b1;
    $display("register checks armed at %0.3f ns", $realtime);
  end

  // Idle, then one read, then idle again
  initial begin
    wait (compute_armed && register_armed);
    report_data("when armed");

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("idle phase done at %0.3f ns (%0d clk cycles)", $realtime, clk_cycles);
    report_data("after the idle phase");

    read_register(8'h00, ID_VALUE);
    repeat (AFTER_READ_CYCLES) @(posedge clk);
    report_data("at the end");

    $display("%18s %9s %15s %11s", "output", "X samples", "first known ns", "first X ns");
    foreach (records[m]) begin
      $display("%18s %9d %15.3f %11.3f", records[m].name, records[m].bad_samples,
               records[m].first_known, records[m].first_bad);
    end
    $display("clk cycles %0d, reg_clk cycles %0d, end at %0.3f ns", clk_cycles, reg_cycles, $realtime);
    if (failures == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $display("RESET STATE FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
