// Self-checking testbench of the four-copy row sts_che_row
`timescale 1ns/1ps

module sts_che_row_tb;

  localparam int Copies = 4;
  localparam int StimDepth = 1 << 14;
  localparam int FrameDepth = 1 << 12;
  localparam int FrameLimit = 64;
  localparam int RegDepth = 256;
  localparam int AccessLimit = 4000;
  localparam int LongestFrame = 1 + 64 + 64;
  localparam real WatchdogNs = 0.4e6;

  localparam logic [7:0] RegControl = 8'h01;
  localparam logic [7:0] RegStatus = 8'h06;
  localparam logic [7:0] RegCounts = 8'h07;

  // clocks, one source for every copy
  real clk_period = 8.012;
  real reg_clk_period = 26.041;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(reg_clk_period / 3.0);
    forever #(reg_clk_period / 2.0) reg_clk = ~reg_clk;
  end

  // row ports
  logic west_polarity = 1'b0;
  logic west_pulse = 1'b0;
  logic west_segment_sync = 1'b0;
  logic west_packet_sync = 1'b0;
  wire east_polarity;
  wire east_pulse;
  wire east_segment_sync;
  wire east_packet_sync;

  // Resets start released and fall at 1 ns, so that the flops see an edge
  // and clear from any start state.
  logic rst_n [Copies] = '{default: 1'b1};
  logic reg_rst_n [Copies] = '{default: 1'b1};
  logic [23:0] sample_i [Copies] = '{default: '0};
  logic [23:0] sample_q [Copies] = '{default: '0};
  wire [7:0] scan_out [Copies];
  wire [31:0] readout_data [Copies];
  wire readout_valid [Copies];
  wire readout_last [Copies];
  logic readout_ready [Copies] = '{default: 1'b1};
  logic cfg_req [Copies] = '{default: 1'b0};
  logic cfg_write [Copies] = '{default: 1'b0};
  logic [7:0] cfg_addr [Copies] = '{default: '0};
  logic [31:0] cfg_wdata [Copies] = '{default: '0};
  wire cfg_ack [Copies];
  wire [31:0] cfg_rdata [Copies];
  wire [63:0] bist_rdata [Copies];

  sts_che_row dut (
    .west_polarity     (west_polarity),
    .west_pulse        (west_pulse),
    .west_segment_sync (west_segment_sync),
    .west_packet_sync  (west_packet_sync),
    .east_polarity     (east_polarity),
    .east_pulse        (east_pulse),
    .east_segment_sync (east_segment_sync),
    .east_packet_sync  (east_packet_sync),

    .clk_0 (clk), .rst_n_0 (rst_n[0]), .reg_clk_0 (reg_clk), .reg_rst_n_0 (reg_rst_n[0]),
    .test_mode_0 (1'b0), .scan_en_0 (1'b0), .scan_in_0 (8'h00), .scan_out_0 (scan_out[0]),
    .sample_i_0 (sample_i[0]), .sample_q_0 (sample_q[0]),
    .readout_data_0 (readout_data[0]), .readout_valid_0 (readout_valid[0]),
    .readout_last_0 (readout_last[0]), .readout_ready_0 (readout_ready[0]),
    .cfg_req_0 (cfg_req[0]), .cfg_write_0 (cfg_write[0]), .cfg_addr_0 (cfg_addr[0]),
    .cfg_wdata_0 (cfg_wdata[0]), .cfg_ack_0 (cfg_ack[0]), .cfg_rdata_0 (cfg_rdata[0]),
    .bist_en_0 (1'b0), .bist_select_0 (3'd0), .bist_addr_0 (9'd0), .bist_men_0 (1'b0),
    .bist_wen_0 (1'b0), .bist_ren_0 (1'b0), .bist_wdata_0 (64'h0), .bist_mask_0 (64'h0),
    .bist_rdata_0 (bist_rdata[0]),

    .clk_1 (clk), .rst_n_1 (rst_n[1]), .reg_clk_1 (reg_clk), .reg_rst_n_1 (reg_rst_n[1]),
    .test_mode_1 (1'b0), .scan_en_1 (1'b0), .scan_in_1 (8'h00), .scan_out_1 (scan_out[1]),
    .sample_i_1 (sample_i[1]), .sample_q_1 (sample_q[1]),
    .readout_data_1 (readout_data[1]), .readout_valid_1 (readout_valid[1]),
    .readout_last_1 (readout_last[1]), .readout_ready_1 (readout_ready[1]),
    .cfg_req_1 (cfg_req[1]), .cfg_write_1 (cfg_write[1]), .cfg_addr_1 (cfg_addr[1]),
    .cfg_wdata_1 (cfg_wdata[1]), .cfg_ack_1 (cfg_ack[1]), .cfg_rdata_1 (cfg_rdata[1]),
    .bist_en_1 (1'b0), .bist_select_1 (3'd0), .bist_addr_1 (9'd0), .bist_men_1 (1'b0),
    .bist_wen_1 (1'b0), .bist_ren_1 (1'b0), .bist_wdata_1 (64'h0), .bist_mask_1 (64'h0),
    .bist_rdata_1 (bist_rdata[1]),

    .clk_2 (clk), .rst_n_2 (rst_n[2]), .reg_clk_2 (reg_clk), .reg_rst_n_2 (reg_rst_n[2]),
    .test_mode_2 (1'b0), .scan_en_2 (1'b0), .scan_in_2 (8'h00), .scan_out_2 (scan_out[2]),
    .sample_i_2 (sample_i[2]), .sample_q_2 (sample_q[2]),
    .readout_data_2 (readout_data[2]), .readout_valid_2 (readout_valid[2]),
    .readout_last_2 (readout_last[2]), .readout_ready_2 (readout_ready[2]),
    .cfg_req_2 (cfg_req[2]), .cfg_write_2 (cfg_write[2]), .cfg_addr_2 (cfg_addr[2]),
    .cfg_wdata_2 (cfg_wdata[2]), .cfg_ack_2 (cfg_ack[2]), .cfg_rdata_2 (cfg_rdata[2]),
    .bist_en_2 (1'b0), .bist_select_2 (3'd0), .bist_addr_2 (9'd0), .bist_men_2 (1'b0),
    .bist_wen_2 (1'b0), .bist_ren_2 (1'b0), .bist_wdata_2 (64'h0), .bist_mask_2 (64'h0),
    .bist_rdata_2 (bist_rdata[2]),

    .clk_3 (clk), .rst_n_3 (rst_n[3]), .reg_clk_3 (reg_clk), .reg_rst_n_3 (reg_rst_n[3]),
    .test_mode_3 (1'b0), .scan_en_3 (1'b0), .scan_in_3 (8'h00), .scan_out_3 (scan_out[3]),
    .sample_i_3 (sample_i[3]), .sample_q_3 (sample_q[3]),
    .readout_data_3 (readout_data[3]), .readout_valid_3 (readout_valid[3]),
    .readout_last_3 (readout_last[3]), .readout_ready_3 (readout_ready[3]),
    .cfg_req_3 (cfg_req[3]), .cfg_write_3 (cfg_write[3]), .cfg_addr_3 (cfg_addr[3]),
    .cfg_wdata_3 (cfg_wdata[3]), .cfg_ack_3 (cfg_ack[3]), .cfg_rdata_3 (cfg_rdata[3]),
    .bist_en_3 (1'b0), .bist_select_3 (3'd0), .bist_addr_3 (9'd0), .bist_men_3 (1'b0),
    .bist_wen_3 (1'b0), .bist_ren_3 (1'b0), .bist_wdata_3 (64'h0), .bist_mask_3 (64'h0),
    .bist_rdata_3 (bist_rdata[3])
  );

  // failures
  string test_name = "row";
  int errors = 0;
  int clk_cycle = 0;
  bit armed = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (%0.3f ns, clk cycle %0d)", test_name, message, $realtime, clk_cycle);
    if (errors >= 12) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  initial begin
    #(WatchdogNs);
    $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, $realtime);
    $finish;
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // case files
  logic [195:0] stim [StimDepth];
  logic [35:0] frame_file [Copies][FrameDepth];
  logic [39:0] regs_file [RegDepth];
  logic [31:0] counts_file [1];
  int stim_length = 0;
  int stim_packet_syncs = 0;
  int regs_length = 0;
  int frame_total [Copies];
  int frame_start [Copies][FrameLimit];
  int frame_size [Copies][FrameLimit];
  bit frame_cut [Copies][FrameLimit];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_row_case();
    string base;
    logic [35:0] words [FrameDepth];
    int start;
    bit ended;

    base = "tests/cases/row";
    if (!file_exists({base, ".stim"}) || !file_exists({base, ".regs"}) || !file_exists({base, ".counts"}) ||
        !file_exists({base, ".frames0"}) || !file_exists({base, ".frames1"}) ||
        !file_exists({base, ".frames2"}) || !file_exists({base, ".frames3"})) begin
      $display("BENCH FAIL %s: the row case files are missing", test_name);
      $finish;
    end

    foreach (stim[i])
      stim[i] = '0;
    $readmemh({base, ".stim"}, stim);
    stim_length = -1;
    stim_packet_syncs = 0;
    for (int i = 0; i < StimDepth; i++) begin
      if (stim[i] == {196{1'b1}}) begin
        stim_length = i;
        break;
      end
      if (stim[i][195])
        stim_packet_syncs++;
    end
    if (stim_length < 0)
      fail("row.stim has no end marker");

    foreach (regs_file[i])
      regs_file[i] = '1;
    $readmemh({base, ".regs"}, regs_file);
    regs_length = -1;
    for (int i = 0; i < RegDepth; i++)
      if (regs_file[i] == {40{1'b1}}) begin
        regs_length = i;
        break;
      end
    if (regs_length < 0)
      fail("row.regs has no end marker");

    counts_file[0] = '0;
    $readmemh({base, ".counts"}, counts_file);

    for (int c = 0; c < Copies; c++) begin
      foreach (words[i])
        words[i] = '0;
      $readmemh($sformatf("%s.frames%0d", base, c), words);
      frame_total[c] = 0;
      start = 0;
      ended = 1'b0;
      for (int i = 0; i < FrameDepth; i++) begin
        frame_file[c][i] = words[i];
        if (words[i] == {36{1'b1}}) begin
          ended = (start == i);
          break;
        end
        if (i == start)
          frame_cut[c][frame_total[c]] = 1'b0;
        if (words[i][33])
          frame_cut[c][frame_total[c]] = 1'b1;
        if (words[i][32]) begin
          frame_start[c][frame_total[c]] = start;
          frame_size[c][frame_total[c]] = i - start + 1;
          frame_total[c]++;
          start = i + 1;
        end
      end
      if (!ended)
        fail($sformatf("row.frames%0d has no end marker after a last word", c));
    end

    $display("case row: %0d cycles, %0d packet syncs, %0d register writes, %0d %0d %0d %0d frames",
             stim_length, stim_packet_syncs, regs_length,
             frame_total[0], frame_total[1], frame_total[2], frame_total[3]);
  endtask

  // stimulus: the syncs enter copy 0, every copy gets its own sample bus in the same cycle
  bit stim_busy = 1'b0;

  task automatic drive_quiet();
    {west_packet_sync, west_segment_sync, west_pulse, west_polarity} = 4'b0000;
    for (int c = 0; c < Copies; c++) begin
      sample_i[c] = '0;
      sample_q[c] = '0;
    end
  endtask

  task automatic play_stim();
    stim_busy = 1'b1;
    for (int t = 0; t < stim_length; t++) begin
      @(negedge clk);
      {west_packet_sync, west_segment_sync, west_pulse, west_polarity} = stim[t][195:192];
      for (int c = 0; c < Copies; c++) begin
        sample_i[c] = stim[t][48 * c +: 24];
        sample_q[c] = stim[t][48 * c + 24 +: 24];
      end
    end
    @(negedge clk);
    drive_quiet();
    stim_busy = 1'b0;
  endtask

  // the row's east_ pins are copy 0's west_ pins four cycles later, in and out of reset
  logic [3:0] west_history [4] = '{default: '0};

  always @(posedge clk) begin
    west_history[0] <= {west_packet_sync, west_segment_sync, west_pulse, west_polarity};
    for (int i = 1; i < 4; i++)
      west_history[i] <= west_history[i - 1];
  end

  always @(negedge clk)
    if (clk_cycle > 5 && {east_packet_sync, east_segment_sync, east_pulse, east_polarity} !== west_history[3])
      fail($sformatf("east_ pins %b, expected west_ of four cycles before, %b",
                     {east_packet_sync, east_segment_sync, east_pulse, east_polarity}, west_history[3]));

  // per-copy readout check, frames in the order of the copy's file
  logic [31:0] rx_words [Copies][LongestFrame + 1];
  int rx_count [Copies] = '{default: 0};
  int next_frame [Copies] = '{default: 0};
  int expect_until [Copies] = '{default: 0};
  int packet_offset [Copies] = '{default: 0};
  int frames_checked [Copies] = '{default: 0};

  function automatic void check_frame(input int c);
    int index;
    int base;
    int full;
    int lags;
    int count;
    logic [31:0] got;
    logic [31:0] want;

    got = rx_words[c][0];
    if (next_frame[c] >= expect_until[c]) begin
      fail($sformatf("copy %0d: unexpected frame, header %08h, %0d words", c, got, rx_count[c]));
      return;
    end
    index = next_frame[c] % frame_total[c];
    next_frame[c]++;
    frames_checked[c]++;
    base = frame_start[c][index];
    full = frame_size[c][index];
    want = frame_file[c][base][31:0];
    want[31:24] = want[31:24] + 8'(packet_offset[c]);
    lags = full - 1 - int'(want[14:8]);
    $display("copy %0d: frame of packet %0d, %0d words, header %08h", c, got[31:24], rx_count[c], got);

    if (got === want)
      count = full;
    else if (frame_cut[c][index] && !got[7] && got[14:8] < want[22:16] &&
             got[31:15] == want[31:15] && got[6:0] == want[6:0])
      count = 1 + lags + int'(got[14:8]);
    else begin
      fail($sformatf("copy %0d: header %08h, expected %08h", c, got, want));
      return;
    end
    if (rx_count[c] != count) begin
      fail($sformatf("copy %0d: %0d words, expected %0d", c, rx_count[c], count));
      return;
    end
    for (int w = 1; w < count; w++)
      if (rx_words[c][w] !== frame_file[c][base + w][31:0]) begin
        fail($sformatf("copy %0d: word %0d is %08h, expected %08h", c, w, rx_words[c][w], frame_file[c][base + w][31:0]));
        break;
      end
  endfunction

  for (genvar c = 0; c < Copies; c++) begin : copy

    always @(posedge clk)
      if (armed && rst_n[c] && readout_valid[c] && readout_ready[c]) begin
        if (rx_count[c] > LongestFrame) begin
          fail($sformatf("copy %0d: frame runs past the longest frame without readout_last", c));
          rx_count[c] = 0;
        end
        rx_words[c][rx_count[c]] = readout_data[c];
        rx_count[c]++;
        if (readout_last[c]) begin
          check_frame(c);
          rx_count[c] = 0;
        end
      end

    always @(negedge rst_n[c])
      rx_count[c] = 0;

    assert property (@(posedge clk) disable iff (!armed || !rst_n[c])
                     readout_valid[c] && !readout_ready[c] |=> readout_valid[c] && $stable(readout_data[c]))
      else fail($sformatf("copy %0d: offered readout word changed before it moved", c));

    assert property (@(posedge clk) disable iff (!armed)
                     !rst_n[c] || !$past(rst_n[c]) |-> !readout_valid[c])
      else fail($sformatf("copy %0d: readout_valid during the compute reset", c));

    assert property (@(posedge reg_clk) disable iff (!armed || !reg_rst_n[c])
                     $rose(cfg_ack[c]) |-> $past(cfg_req[c]))
      else fail($sformatf("copy %0d: cfg_ack rose without a request", c));

    assert property (@(posedge reg_clk) disable iff (!armed || !reg_rst_n[c])
                     $fell(cfg_ack[c]) |-> !$past(cfg_req[c]))
      else fail($sformatf("copy %0d: cfg_ack fell while the request was still up", c));

  end

  task automatic wait_frames(input int limit);
    int waited;
    bit pending;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      pending = 1'b0;
      for (int c = 0; c < Copies; c++)
        if (next_frame[c] < expect_until[c])
          pending = 1'b1;
    end while (pending && waited <= limit);
    for (int c = 0; c < Copies; c++)
      if (next_frame[c] < expect_until[c]) begin
        fail($sformatf("copy %0d: %0d expected frames never arrived", c, expect_until[c] - next_frame[c]));
        next_frame[c] = expect_until[c];
      end
  endtask

  // register port host of one copy
  task automatic reg_access(input int c, input bit write, input logic [7:0] index, input logic [31:0] data,
                            output logic [31:0] read_data);
    int guard;
    read_data = '0;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (guard > AccessLimit) begin
        fail($sformatf("copy %0d: cfg_ack never fell before a new access", c));
        return;
      end
    end while (cfg_ack[c] !== 1'b0);
    cfg_write[c] = write;
    cfg_addr[c] = index;
    cfg_wdata[c] = data;
    cfg_req[c] = 1'b1;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (guard > AccessLimit) begin
        fail($sformatf("copy %0d: no cfg_ack for register %02h", c, index));
        cfg_req[c] = 1'b0;
        return;
      end
    end while (cfg_ack[c] !== 1'b1);
    read_data = cfg_rdata[c];
    cfg_req[c] = 1'b0;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (guard > AccessLimit) begin
        fail($sformatf("copy %0d: cfg_ack never fell", c));
        return;
      end
    end while (cfg_ack[c] !== 1'b0);
  endtask

  task automatic reg_expect(input int c, input logic [7:0] index, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_access(c, 1'b0, index, 32'h0, got);
    if (got !== want)
      fail($sformatf("copy %0d, %s: register %02h reads %08h, expected %08h", c, what, index, got, want));
  endtask

  // The row position goes in first, with enable still 0, then the case's writes with the
  // position added to every CONTROL write.
  task automatic configure(input int c);
    logic [31:0] value;
    logic [31:0] unused;
    reg_access(c, 1'b1, RegControl, 32'(c) << 4, unused);
    for (int i = 0; i < regs_length; i++) begin
      value = regs_file[i][31:0];
      if (regs_file[i][39:32] == RegControl)
        value[5:4] = 2'(c);
      reg_access(c, 1'b1, regs_file[i][39:32], value, unused);
    end
  endtask

  task automatic check_copy(input int c, input int packets, input string what);
    logic [31:0] status;
    reg_expect(c, RegCounts, counts_file[0], what);
    reg_access(c, 1'b0, RegStatus, 32'h0, status);
    if (status[15:8] !== 8'(packets))
      fail($sformatf("copy %0d, %s: STATUS next packet number %0d, expected %0d", c, what, status[15:8], packets));
  endtask

  task automatic expect_frames(input int c, input int offset);
    packet_offset[c] = offset;
    expect_until[c] = next_frame[c] + frame_total[c];
  endtask

  task automatic test_row();
    logic [31:0] unused;

    load_row_case();

    // every copy at its own row position
    for (int c = 0; c < Copies; c++) begin
      configure(c);
      expect_frames(c, 0);
    end
    play_stim();
    wait_frames(20000);
    for (int c = 0; c < Copies; c++)
      check_copy(c, stim_packet_syncs, "after the row case");

    // copy 1 held in reset still passes the syncs to copies 2 and 3
    for (int c = 0; c < Copies; c++)
      reg_access(c, 1'b1, RegCounts, 32'hFFFF_FFFF, unused);
    @(negedge clk);
    rst_n[1] = 1'b0;
    for (int c = 0; c < Copies; c++)
      if (c != 1)
        expect_frames(c, stim_packet_syncs);
    play_stim();
    wait_frames(20000);
    for (int c = 0; c < Copies; c++)
      if (c != 1)
        check_copy(c, 2 * stim_packet_syncs, "with copy 1 in reset");
    if (frames_checked[1] != frame_total[1])
      fail("copy 1 sent a frame while it was in reset");

    // copy 1 joins again once configured
    @(negedge clk);
    rst_n[1] = 1'b1;
    repeat (8) @(negedge clk);
    reg_expect(1, RegControl, 32'h0, "after its compute reset");
    for (int c = 0; c < Copies; c++)
      reg_access(c, 1'b1, RegCounts, 32'hFFFF_FFFF, unused);
    configure(1);
    for (int c = 0; c < Copies; c++)
      expect_frames(c, (c == 1) ? 0 : 2 * stim_packet_syncs);
    play_stim();
    wait_frames(20000);
    for (int c = 0; c < Copies; c++)
      check_copy(c, (c == 1) ? stim_packet_syncs : 3 * stim_packet_syncs, "after copy 1 joined again");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "row";
    drive_quiet();
    #1;
    for (int c = 0; c < Copies; c++) begin
      rst_n[c] = 1'b0;
      reg_rst_n[c] = 1'b0;
    end
    repeat (3) @(negedge clk);
    armed = 1'b1;
    repeat (6) @(negedge clk);
    for (int c = 0; c < Copies; c++)
      rst_n[c] = 1'b1;
    @(negedge reg_clk);
    for (int c = 0; c < Copies; c++)
      reg_rst_n[c] = 1'b1;
    repeat (4) @(negedge reg_clk);

    if (test_name == "row")
      test_row();
    else
      fail($sformatf("unknown test %s", test_name));

    repeat (20) @(negedge clk);
    for (int c = 0; c < Copies; c++)
      if (rx_count[c] != 0)
        fail($sformatf("copy %0d: a frame of %0d words never ended with readout_last", c, rx_count[c]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
