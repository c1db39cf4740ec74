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
  localparam real WatchdogNs = 1.0e6;
  localparam logic [31:0] IdValue = 32'h4348_4501;

  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegControl = 8'h01;
  localparam logic [7:0] RegSegments = 8'h02;
  localparam logic [7:0] RegThresholdA = 8'h03;
  localparam logic [7:0] RegThresholdB = 8'h04;
  localparam logic [7:0] RegLoop = 8'h05;
  localparam logic [7:0] RegStatus = 8'h06;
  localparam logic [7:0] RegCounts = 8'h07;
  localparam logic [7:0] RegLatency = 8'h08;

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
  logic bist_en [Copies] = '{default: 1'b0};
  logic [2:0] bist_select [Copies] = '{default: '0};
  logic [8:0] bist_addr [Copies] = '{default: '0};
  logic bist_men [Copies] = '{default: 1'b0};
  logic bist_wen [Copies] = '{default: 1'b0};
  logic bist_ren [Copies] = '{default: 1'b0};
  logic [63:0] bist_wdata [Copies] = '{default: '0};
  logic [63:0] bist_mask [Copies] = '{default: '0};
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
    .bist_en_0 (bist_en[0]), .bist_select_0 (bist_select[0]), .bist_addr_0 (bist_addr[0]),
    .bist_men_0 (bist_men[0]), .bist_wen_0 (bist_wen[0]), .bist_ren_0 (bist_ren[0]),
    .bist_wdata_0 (bist_wdata[0]), .bist_mask_0 (bist_mask[0]),
    .bist_rdata_0 (bist_rdata[0]),

    .clk_1 (clk), .rst_n_1 (rst_n[1]), .reg_clk_1 (reg_clk), .reg_rst_n_1 (reg_rst_n[1]),
    .test_mode_1 (1'b0), .scan_en_1 (1'b0), .scan_in_1 (8'h00), .scan_out_1 (scan_out[1]),
    .sample_i_1 (sample_i[1]), .sample_q_1 (sample_q[1]),
    .readout_data_1 (readout_data[1]), .readout_valid_1 (readout_valid[1]),
    .readout_last_1 (readout_last[1]), .readout_ready_1 (readout_ready[1]),
    .cfg_req_1 (cfg_req[1]), .cfg_write_1 (cfg_write[1]), .cfg_addr_1 (cfg_addr[1]),
    .cfg_wdata_1 (cfg_wdata[1]), .cfg_ack_1 (cfg_ack[1]), .cfg_rdata_1 (cfg_rdata[1]),
    .bist_en_1 (bist_en[1]), .bist_select_1 (bist_select[1]), .bist_addr_1 (bist_addr[1]),
    .bist_men_1 (bist_men[1]), .bist_wen_1 (bist_wen[1]), .bist_ren_1 (bist_ren[1]),
    .bist_wdata_1 (bist_wdata[1]), .bist_mask_1 (bist_mask[1]),
    .bist_rdata_1 (bist_rdata[1]),

    .clk_2 (clk), .rst_n_2 (rst_n[2]), .reg_clk_2 (reg_clk), .reg_rst_n_2 (reg_rst_n[2]),
    .test_mode_2 (1'b0), .scan_en_2 (1'b0), .scan_in_2 (8'h00), .scan_out_2 (scan_out[2]),
    .sample_i_2 (sample_i[2]), .sample_q_2 (sample_q[2]),
    .readout_data_2 (readout_data[2]), .readout_valid_2 (readout_valid[2]),
    .readout_last_2 (readout_last[2]), .readout_ready_2 (readout_ready[2]),
    .cfg_req_2 (cfg_req[2]), .cfg_write_2 (cfg_write[2]), .cfg_addr_2 (cfg_addr[2]),
    .cfg_wdata_2 (cfg_wdata[2]), .cfg_ack_2 (cfg_ack[2]), .cfg_rdata_2 (cfg_rdata[2]),
    .bist_en_2 (bist_en[2]), .bist_select_2 (bist_select[2]), .bist_addr_2 (bist_addr[2]),
    .bist_men_2 (bist_men[2]), .bist_wen_2 (bist_wen[2]), .bist_ren_2 (bist_ren[2]),
    .bist_wdata_2 (bist_wdata[2]), .bist_mask_2 (bist_mask[2]),
    .bist_rdata_2 (bist_rdata[2]),

    .clk_3 (clk), .rst_n_3 (rst_n[3]), .reg_clk_3 (reg_clk), .reg_rst_n_3 (reg_rst_n[3]),
    .test_mode_3 (1'b0), .scan_en_3 (1'b0), .scan_in_3 (8'h00), .scan_out_3 (scan_out[3]),
    .sample_i_3 (sample_i[3]), .sample_q_3 (sample_q[3]),
    .readout_data_3 (readout_data[3]), .readout_valid_3 (readout_valid[3]),
    .readout_last_3 (readout_last[3]), .readout_ready_3 (readout_ready[3]),
    .cfg_req_3 (cfg_req[3]), .cfg_write_3 (cfg_write[3]), .cfg_addr_3 (cfg_addr[3]),
    .cfg_wdata_3 (cfg_wdata[3]), .cfg_ack_3 (cfg_ack[3]), .cfg_rdata_3 (cfg_rdata[3]),
    .bist_en_3 (bist_en[3]), .bist_select_3 (bist_select[3]), .bist_addr_3 (bist_addr[3]),
    .bist_men_3 (bist_men[3]), .bist_wen_3 (bist_wen[3]), .bist_ren_3 (bist_ren[3]),
    .bist_wdata_3 (bist_wdata[3]), .bist_mask_3 (bist_mask[3]),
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
  int stim_first_packet = 0;
  int case_segments = 64;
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
    stim_first_packet = -1;
    for (int i = 0; i < StimDepth; i++) begin
      if (stim[i] == {196{1'b1}}) begin
        stim_length = i;
        break;
      end
      if (stim[i][195]) begin
        if (stim_first_packet < 0)
          stim_first_packet = i;
        stim_packet_syncs++;
      end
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
    case_segments = 64;
    for (int i = 0; i < regs_length; i++)
      if (regs_file[i][39:32] == RegSegments)
        case_segments = (regs_file[i][6:0] == 0 || regs_file[i][6:0] > 64) ? 64 : int'(regs_file[i][6:0]);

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
  int stim_line = -1;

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
      stim_line = t;
      {west_packet_sync, west_segment_sync, west_pulse, west_polarity} = stim[t][195:192];
      for (int c = 0; c < Copies; c++) begin
        sample_i[c] = stim[t][48 * c +: 24];
        sample_q[c] = stim[t][48 * c + 24 +: 24];
      end
    end
    @(negedge clk);
    drive_quiet();
    stim_line = -1;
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
  bit abort_expected [Copies] = '{default: 1'b0};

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

    // A frame cut by bist_en ends in the aborted frame word, after a whole prefix of the expected one.
    if (abort_expected[c]) begin
      abort_expected[c] = 1'b0;
      $display("copy %0d: aborted frame of packet %0d, %0d words", c, want[31:24], rx_count[c]);
      if (rx_words[c][rx_count[c] - 1] !== {want[31:24], 24'h00_0020})
        fail($sformatf("copy %0d: last word %08h, expected the aborted frame word %08h", c,
                       rx_words[c][rx_count[c] - 1], {want[31:24], 24'h00_0020}));
      if (rx_count[c] > full)
        fail($sformatf("copy %0d: aborted frame of %0d words, longer than the whole frame", c, rx_count[c]));
      if (rx_count[c] > 1 && got !== want)
        fail($sformatf("copy %0d: header %08h of the aborted frame, expected %08h", c, got, want));
      for (int w = 1; w < rx_count[c] - 1 && w < full; w++)
        if (rx_words[c][w] !== frame_file[c][base + w][31:0]) begin
          fail($sformatf("copy %0d: word %0d of the aborted frame is %08h, expected %08h", c, w, rx_words[c][w],
                         frame_file[c][base + w][31:0]));
          break;
        end
      return;
    end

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

    assert property (@(posedge reg_clk) disable iff (!armed)
                     !reg_rst_n[c] |-> !cfg_ack[c])
      else fail($sformatf("copy %0d: cfg_ack high during the register port reset", c));

    assert property (@(posedge reg_clk) disable iff (!armed || !reg_rst_n[c])
                     cfg_ack[c] && $past(cfg_ack[c]) && !cfg_write[c] |-> $stable(cfg_rdata[c]))
      else fail($sformatf("copy %0d: cfg_rdata changed while cfg_ack was high", c));

    // The host is reset with the register port, so it drops its request at once.
    always @(negedge reg_rst_n[c])
      cfg_req[c] = 1'b0;

    // Outputs are sampled a quarter period after both edges of their clock and must agree, so a
    // copy that runs on the falling edge shows. Cycles with the domain's reset low are skipped,
    // because the reset clears some of these flops at once.
    logic [97:0] clk_outputs_high;
    bit clk_reset_high;
    logic [32:0] reg_outputs_high;
    bit reg_reset_high;

    always @(posedge clk) begin
      #(clk_period / 4.0);
      clk_outputs_high = {readout_valid[c], readout_last[c], readout_data[c], bist_rdata[c]};
      clk_reset_high = rst_n[c];
      #(clk_period / 2.0);
      if (armed && clk_reset_high && rst_n[c] &&
          {readout_valid[c], readout_last[c], readout_data[c], bist_rdata[c]} !== clk_outputs_high)
        fail($sformatf("copy %0d: a readout or BIST output changed after the falling clk edge", c));
    end

    always @(posedge reg_clk) begin
      #(reg_clk_period / 4.0);
      reg_outputs_high = {cfg_ack[c], cfg_rdata[c]};
      reg_reset_high = reg_rst_n[c];
      #(reg_clk_period / 2.0);
      if (armed && reg_reset_high && reg_rst_n[c] && {cfg_ack[c], cfg_rdata[c]} !== reg_outputs_high)
        fail($sformatf("copy %0d: cfg_ack or cfg_rdata changed after the falling reg_clk edge", c));
    end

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
  int request_linger [Copies] = '{default: 0};

  task automatic reg_start(input int c, input bit write, input logic [7:0] index, input logic [31:0] data);
    int guard;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (guard > AccessLimit) begin
        fail($sformatf("copy %0d: cfg_ack never fell before a new access", c));
        return;
      end
    end while (cfg_ack[c] !== 1'b0 || !reg_rst_n[c]);
    cfg_write[c] = write;
    cfg_addr[c] = index;
    cfg_wdata[c] = data;
    cfg_req[c] = 1'b1;
  endtask

  // A register port reset abandons the access, as it would in the host.
  task automatic reg_finish(input int c, output logic [31:0] read_data);
    int guard;
    read_data = '0;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (!reg_rst_n[c])
        return;
      if (guard > AccessLimit) begin
        fail($sformatf("copy %0d: no cfg_ack for register %02h", c, cfg_addr[c]));
        cfg_req[c] = 1'b0;
        return;
      end
    end while (cfg_ack[c] !== 1'b1);
    read_data = cfg_rdata[c];
    repeat (request_linger[c])
      @(negedge reg_clk);
    cfg_req[c] = 1'b0;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (!reg_rst_n[c])
        return;
      if (guard > AccessLimit) begin
        fail($sformatf("copy %0d: cfg_ack never fell", c));
        return;
      end
    end while (cfg_ack[c] !== 1'b0);
  endtask

  task automatic reg_access(input int c, input bit write, input logic [7:0] index, input logic [31:0] data,
                            output logic [31:0] read_data);
    reg_start(c, write, index, data);
    reg_finish(c, read_data);
  endtask

  task automatic reg_write(input int c, input logic [7:0] index, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(c, 1'b1, index, data, unused);
  endtask

  // Reads put all ones on cfg_wdata, which must be ignored.
  task automatic reg_read(input int c, input logic [7:0] index, output logic [31:0] data);
    reg_access(c, 1'b0, index, 32'hFFFF_FFFF, data);
  endtask

  task automatic reg_expect(input int c, input logic [7:0] index, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(c, index, got);
    if (got !== want)
      fail($sformatf("copy %0d, %s: register %02h reads %08h, expected %08h", c, what, index, got, want));
  endtask

  function automatic logic [31:0] read_mask(input logic [7:0] index);
    case (index)
      RegControl: return 32'h0000_0031;
      RegSegments: return 32'h0000_007F;
      RegThresholdA: return 32'hFFFF_FFFF;
      RegThresholdB: return 32'h0000_FFFF;
      RegLoop: return 32'h0000_0F0F;
      default: return 32'h0;
    endcase
  endfunction

  // The row position goes in first, with enable still 0, then the case's writes with the
  // position added to every CONTROL write.
  logic [31:0] control_value [Copies] = '{default: '0};

  task automatic configure(input int c);
    logic [31:0] value;
    reg_write(c, RegControl, 32'(c) << 4);
    control_value[c] = 32'(c) << 4;
    for (int i = 0; i < regs_length; i++) begin
      value = regs_file[i][31:0];
      if (regs_file[i][39:32] == RegControl) begin
        value[5:4] = 2'(c);
        control_value[c] = value & read_mask(RegControl);
      end
      reg_write(c, regs_file[i][39:32], value);
    end
  endtask

  task automatic check_copy(input int c, input int packets, input string what);
    logic [31:0] status;
    reg_expect(c, RegCounts, counts_file[0], what);
    reg_read(c, RegStatus, status);
    if (status[15:8] !== 8'(packets))
      fail($sformatf("copy %0d, %s: STATUS next packet number %0d, expected %0d", c, what, status[15:8], packets));
  endtask

  task automatic expect_frames(input int c, input int offset);
    packet_offset[c] = offset;
    expect_until[c] = next_frame[c] + frame_total[c];
  endtask

  task automatic test_row();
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
      reg_write(c, RegCounts, 32'hFFFF_FFFF);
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
      reg_write(c, RegCounts, 32'hFFFF_FFFF);
    configure(1);
    for (int c = 0; c < Copies; c++)
      expect_frames(c, (c == 1) ? 0 : 2 * stim_packet_syncs);
    play_stim();
    wait_frames(20000);
    for (int c = 0; c < Copies; c++)
      check_copy(c, (c == 1) ? stim_packet_syncs : 3 * stim_packet_syncs, "after copy 1 joined again");
  endtask

  // BIST port of one copy
  localparam int SweepAddresses = 20;
  localparam int SweepSteps = 256;

  logic [63:0] bist_model [Copies][6][512];
  logic [63:0] due_value [Copies][5];
  logic [63:0] due_mask [Copies][5];
  bit due [Copies][5];
  logic [63:0] bist_held [Copies] = '{default: '0};
  bit bist_held_valid [Copies] = '{default: 1'b0};
  int bist_step [Copies] = '{default: 0};

  function automatic int bist_memory(input logic [2:0] select);
    return (select < 4) ? int'(select) : 4 + int'(select[0]);
  endfunction

  function automatic int bist_word(input logic [2:0] select, input logic [8:0] address);
    return (select < 4) ? int'(address) : int'(address[7:0]);
  endfunction

  function automatic logic [63:0] bist_width(input logic [2:0] select);
    return (select < 4) ? {64{1'b1}} : 64'h0000_0000_FFFF_FFFF;
  endfunction

  // 0, all ones, then one bit set and one bit clear for each of the nine address bits
  function automatic logic [8:0] sweep_address(input int i);
    if (i == 0)
      return 9'h000;
    if (i == 1)
      return 9'h1FF;
    if (i < 11)
      return 9'(1 << (i - 2));
    return ~9'(1 << (i - 11));
  endfunction

  // One cycle of the BIST port of copy c. A read requested in cycle t is compared with want
  // under check in cycle t + 4, and bist_rdata must hold in every other cycle.
  task automatic bist_cycle(input int c, input bit enable, input logic [2:0] select, input logic [8:0] address,
                            input bit men, input bit wen, input bit ren, input logic [63:0] data,
                            input logic [63:0] mask, input logic [63:0] want, input logic [63:0] check);
    int slot;
    int memory;
    int word;

    @(negedge clk);
    slot = bist_step[c] % 5;
    if (due[c][slot]) begin
      if ((bist_rdata[c] & due_mask[c][slot]) !== (due_value[c][slot] & due_mask[c][slot]))
        fail($sformatf("copy %0d: bist_rdata %016h four cycles after a read, expected %016h under %016h", c,
                       bist_rdata[c], due_value[c][slot], due_mask[c][slot]));
      bist_held[c] = bist_rdata[c];
      bist_held_valid[c] = 1'b1;
      due[c][slot] = 1'b0;
    end else if (bist_held_valid[c] && bist_rdata[c] !== bist_held[c])
      fail($sformatf("copy %0d: bist_rdata changed to %016h in a cycle with no read, held %016h", c,
                     bist_rdata[c], bist_held[c]));

    bist_en[c] = enable;
    bist_select[c] = select;
    bist_addr[c] = address;
    bist_men[c] = men;
    bist_wen[c] = wen;
    bist_ren[c] = ren;
    bist_wdata[c] = data;
    bist_mask[c] = mask;

    memory = bist_memory(select);
    word = bist_word(select, address);
    if (enable && men && wen)
      bist_model[c][memory][word] = (bist_model[c][memory][word] & ~mask | data & mask) & bist_width(select);
    if (enable && men && ren && !wen) begin
      due[c][(bist_step[c] + 4) % 5] = 1'b1;
      due_value[c][(bist_step[c] + 4) % 5] = want;
      due_mask[c][(bist_step[c] + 4) % 5] = check;
    end
    bist_step[c]++;
  endtask

  task automatic bist_idle(input int c, input bit enable, input int cycles);
    repeat (cycles)
      bist_cycle(c, enable, 3'd0, 9'd0, 1'b0, 1'b0, 1'b0, '0, '0, '0, '0);
  endtask

  task automatic bist_write(input int c, input logic [2:0] select, input logic [8:0] address,
                            input logic [63:0] data, input logic [63:0] mask);
    bist_cycle(c, 1'b1, select, address, 1'b1, 1'b1, 1'b0, data, mask, '0, '0);
  endtask

  task automatic bist_read(input int c, input logic [2:0] select, input logic [8:0] address,
                           input logic [63:0] want, input logic [63:0] check);
    bist_cycle(c, 1'b1, select, address, 1'b1, 1'b0, 1'b1, '0, '0, want, check);
  endtask

  task automatic bist_read_model(input int c, input logic [2:0] select, input logic [8:0] address);
    bist_read(c, select, address, bist_model[c][bist_memory(select)][bist_word(select, address)], {64{1'b1}});
  endtask

  // Writes in batches over the sweep addresses, each batch read back: walking one and walking
  // zero on bist_wdata with a full mask, then on bist_mask with every data bit flipped.
  task automatic bist_walk(input int c, input logic [2:0] select);
    int step;
    int memory;
    logic [8:0] address;
    logic [63:0] bit_one;
    logic [63:0] data;
    logic [63:0] mask;

    memory = bist_memory(select);
    step = 0;
    while (step < SweepSteps) begin
      for (int i = 0; i < SweepAddresses && step < SweepSteps; i++) begin
        address = sweep_address(i);
        bit_one = 64'd1 << (step % 64);
        case (step / 64)
          0: begin
            data = bit_one;
            mask = {64{1'b1}};
          end
          1: begin
            data = ~bit_one;
            mask = {64{1'b1}};
          end
          2: begin
            data = ~bist_model[c][memory][bist_word(select, address)];
            mask = bit_one;
          end
          default: begin
            data = ~bist_model[c][memory][bist_word(select, address)];
            mask = ~bit_one;
          end
        endcase
        bist_write(c, select, address, data, mask);
        step++;
      end
      for (int i = 0; i < SweepAddresses; i++)
        bist_read_model(c, select, sweep_address(i));
    end
  endtask

  task automatic bist_status(input int c, input logic [4:0] want, input string what);
    logic [31:0] status;
    reg_read(c, RegStatus, status);
    if (status[4:0] !== want)
      fail($sformatf("copy %0d, %s: STATUS %08h, expected %05b in bits 4 to 0", c, what, status, want));
  endtask

  task automatic bist_sweep(input int c);
    bist_idle(c, 1'b1, 4);
    bist_status(c, 5'b00100, "in BIST");
    for (int select = 0; select < 8; select++)
      bist_walk(c, 3'(select));

    // Every select once more after all were written, so that a select which reaches another
    // SRAM or port reads the other one's words.
    for (int select = 0; select < 8; select++)
      for (int i = 0; i < SweepAddresses; i++)
        bist_read_model(c, 3'(select), sweep_address(i));
    bist_idle(c, 1'b1, 2);

    // no access without bist_men
    bist_cycle(c, 1'b1, 3'd1, 9'd0, 1'b0, 1'b1, 1'b0, '0, {64{1'b1}}, '0, '0);
    bist_cycle(c, 1'b1, 3'd1, 9'd0, 1'b0, 1'b0, 1'b1, '0, '0, '0, '0);
    bist_read_model(c, 3'd1, 9'd0);

    // all ones in word 4 of every segment place, for the placement check after a packet
    for (int select = 0; select < 4; select++)
      for (int place = 0; place < 16; place++)
        bist_write(c, 3'(select), 9'(32 * place + 4), {64{1'b1}}, {64{1'b1}});
    bist_idle(c, 1'b1, 5);
    bist_idle(c, 1'b0, 8);
  endtask

  // Segment s of a packet lands in word 32 (s mod 16) + i of SRAM s / 16, and word 4 carries 0 in
  // bits 63 to 48. Every place that the packet did not reach keeps the all-ones word.
  task automatic bist_placement(input int c);
    int segment;
    bist_idle(c, 1'b1, 4);
    for (int select = 0; select < 4; select++)
      for (int place = 0; place < 16; place++) begin
        segment = 16 * select + place;
        if (segment < case_segments)
          bist_read(c, 3'(select), 9'(32 * place + 4), 64'h0, 64'hFFFF_0000_0000_0000);
        else
          bist_read(c, 3'(select), 9'(32 * place + 4), {64{1'b1}}, {64{1'b1}});
      end
    bist_idle(c, 1'b1, 5);
    bist_idle(c, 1'b0, 8);
  endtask

  // register port of one copy
  function automatic logic [7:0] walk_index(input int i);
    if (i == 0)
      return 8'h00;
    if (i == 1)
      return 8'hFF;
    if (i < 10)
      return 8'(1 << (i - 2));
    return ~8'(1 << (i - 10));
  endfunction

  task automatic register_sweep(input int c);
    logic [31:0] reset_values [9];
    logic [31:0] patterns [4];
    logic [31:0] bit_one;
    logic [7:0] index;

    reset_values = '{IdValue, 32'h0, 32'd64, 32'h0, 32'h0, 32'h0000_0301, 32'h0, 32'h0, 32'h0};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    for (int i = 0; i <= 8; i++)
      reg_expect(c, 8'(i), reset_values[i], "reset value");

    // walking one and walking zero through the one register with 32 RW bits, with the
    // request held up to two cycles past cfg_ack
    for (int b = 0; b < 32; b++) begin
      request_linger[c] = b % 3;
      bit_one = 32'd1 << b;
      reg_write(c, RegThresholdA, bit_one);
      reg_expect(c, RegThresholdA, bit_one, "walking one");
      reg_write(c, RegThresholdA, ~bit_one);
      reg_expect(c, RegThresholdA, ~bit_one, "walking zero");
    end
    request_linger[c] = 0;

    for (int i = 1; i <= 5; i++)
      foreach (patterns[p]) begin
        reg_write(c, 8'(i), patterns[p]);
        reg_expect(c, 8'(i), patterns[p] & read_mask(8'(i)), "read back");
      end
    for (int i = 1; i <= 5; i++)
      reg_write(c, 8'(i), reset_values[i]);

    // Walking one and walking zero on cfg_addr. The unmapped indexes take all ones and read 0,
    // and none of them may reach a mapped register.
    for (int i = 0; i < 18; i++) begin
      index = walk_index(i);
      if (index > RegLatency)
        reg_write(c, index, 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 18; i++) begin
      index = walk_index(i);
      reg_expect(c, index, (index <= RegLatency) ? reset_values[index] : 32'h0, "walking index");
    end

    // read-only and RW1C registers take writes without effect
    reg_write(c, RegId, 32'hFFFF_FFFF);
    reg_write(c, RegStatus, 32'hFFFF_FFFF);
    reg_write(c, RegCounts, 32'hFFFF_FFFF);
    reg_write(c, RegLatency, 32'h0000_0101);
    for (int i = 0; i <= 8; i++)
      reg_expect(c, 8'(i), reset_values[i], "after the writes to unmapped and read-only indexes");
  endtask

  // readout backpressure during a frame
  task automatic stall_readout(input int c, input int after_words, input int cycles);
    int waited;
    waited = 0;
    while (rx_count[c] < after_words && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (rx_count[c] < after_words) begin
      fail($sformatf("copy %0d: no frame reached word %0d", c, after_words));
      return;
    end
    readout_ready[c] = 1'b0;
    repeat (cycles)
      @(negedge clk);
    readout_ready[c] = 1'b1;
  endtask

  // bist_en while the frame stalls with a word on offer: that word moves once the readout is
  // ready again, then the aborted frame word ends the frame
  task automatic abort_frame(input int c, input int after_words);
    int waited;
    stall_readout(c, after_words, 6);
    readout_ready[c] = 1'b0;
    if (readout_valid[c] !== 1'b1)
      fail($sformatf("copy %0d: no word on offer in the stalled frame", c));
    bist_en[c] = 1'b1;
    repeat (40)
      @(negedge clk);
    abort_expected[c] = 1'b1;
    readout_ready[c] = 1'b1;
    waited = 0;
    while (abort_expected[c] && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (abort_expected[c]) begin
      fail($sformatf("copy %0d: the aborted frame never ended", c));
      abort_expected[c] = 1'b0;
    end
    bist_status(c, 5'b00100, "after the aborted frame");
    bist_en[c] = 1'b0;
    repeat (8)
      @(negedge clk);
  endtask

  task automatic abort_collection(input int c, input int line);
    while (stim_line < line)
      @(negedge clk);
    bist_en[c] = 1'b1;
    repeat (40)
      @(negedge clk);
    bist_status(c, 5'b00100, "after bist_en during the segments");
    bist_en[c] = 1'b0;
    repeat (8)
      @(negedge clk);
  endtask

  task automatic abort_integrity(input int c);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(c, RegStatus, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 400);
    if (status[1] !== 1'b1) begin
      fail($sformatf("copy %0d: the integrity pass was never seen running", c));
      return;
    end
    @(negedge clk);
    bist_en[c] = 1'b1;
    repeat (40)
      @(negedge clk);
    bist_status(c, 5'b00100, "after bist_en during the integrity pass");
    bist_en[c] = 1'b0;
    repeat (8)
      @(negedge clk);
  endtask

  // A compute reset that lands after the request went up at reg_clk but before the compute side
  // can have served it, so the write is retried and performed once after the reset.
  task automatic compute_reset_in_write(input int c, input int line, input logic [31:0] value);
    logic [31:0] unused;
    while (stim_line < line)
      @(negedge clk);
    reg_start(c, 1'b1, RegThresholdB, value);
    @(posedge reg_clk);
    @(negedge clk);
    rst_n[c] = 1'b0;
    repeat (10)
      @(negedge clk);
    rst_n[c] = 1'b1;
    reg_finish(c, unused);
  endtask

  // A register port reset during a read abandons it. The first access after the reset must
  // complete with the right data.
  task automatic register_reset_in_read(input int c, input int line);
    while (stim_line < line)
      @(negedge clk);
    reg_start(c, 1'b0, RegSegments, 32'hFFFF_FFFF);
    repeat (2)
      @(negedge reg_clk);
    reg_rst_n[c] = 1'b0;
    repeat (2)
      @(negedge reg_clk);
    reg_rst_n[c] = 1'b1;
    reg_expect(c, RegControl, control_value[c], "first access after its register port reset");
  endtask

  int packets_in [Copies] = '{default: 0};

  task automatic clear_counts();
    for (int c = 0; c < Copies; c++)
      reg_write(c, RegCounts, 32'hFFFF_FFFF);
  endtask

  task automatic reset_alone(input int k);
    int target;
    logic [31:0] value;

    target = (k + 1) % Copies;
    value = 32'h0000_3C00 + 32'(k);
    clear_counts();
    for (int c = 0; c < Copies; c++)
      if (c != k)
        expect_frames(c, packets_in[c]);
    fork
      play_stim();
      compute_reset_in_write(k, stim_first_packet + 300, value);
      register_reset_in_read(target, stim_first_packet + 600);
    join
    wait_frames(20000);

    for (int c = 0; c < Copies; c++)
      packets_in[c] = (c == k) ? 0 : packets_in[c] + 1;
    reg_expect(k, RegControl, 32'h0, "after its compute reset");
    reg_expect(k, RegThresholdB, value, "write retried after the compute reset");
    for (int c = 0; c < Copies; c++)
      check_copy(c, packets_in[c], $sformatf("with copy %0d reset alone", k));
    reg_expect(target, RegControl, control_value[target], "after its register port reset");
    configure(k);
  endtask

  task automatic test_ports();
    load_row_case();
    foreach (bist_model[c, m, w])
      bist_model[c][m][w] = '0;
    foreach (due[c, s])
      due[c][s] = 1'b0;

    // every register bit and index on each copy
    fork
      register_sweep(0);
      register_sweep(1);
      register_sweep(2);
      register_sweep(3);
    join

    // every SRAM through every select on each copy
    fork
      bist_sweep(0);
      bist_sweep(1);
      bist_sweep(2);
      bist_sweep(3);
    join

    // one packet with the readout stalled during every frame, then the SRAM placement
    for (int c = 0; c < Copies; c++) begin
      configure(c);
      expect_frames(c, 0);
    end
    fork
      play_stim();
      stall_readout(0, 3, 30);
      stall_readout(1, 13, 45);
      stall_readout(2, 23, 60);
      stall_readout(3, 33, 75);
    join
    wait_frames(20000);
    for (int c = 0; c < Copies; c++) begin
      packets_in[c] = 1;
      check_copy(c, packets_in[c], "after the stalled frames");
    end
    fork
      bist_placement(0);
      bist_placement(1);
      bist_placement(2);
      bist_placement(3);
    join

    // bist_en during the segments, the integrity pass and two stalled frames
    clear_counts();
    expect_frames(2, packets_in[2]);
    expect_frames(3, packets_in[3]);
    fork
      play_stim();
      abort_collection(0, stim_first_packet + 3 * 128 + 50);
      abort_integrity(1);
      abort_frame(2, 5);
      abort_frame(3, 9);
    join
    wait_frames(20000);
    for (int c = 0; c < Copies; c++) begin
      packets_in[c]++;
      check_copy(c, packets_in[c], "after the aborts");
    end

    // each copy reset alone while the others run
    for (int k = 0; k < Copies; k++)
      reset_alone(k);

    // all four again
    clear_counts();
    for (int c = 0; c < Copies; c++)
      expect_frames(c, packets_in[c]);
    play_stim();
    wait_frames(20000);
    for (int c = 0; c < Copies; c++) begin
      packets_in[c]++;
      check_copy(c, packets_in[c], "after the resets");
    end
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

    case (test_name)
      "row": test_row();
      "ports": test_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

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
