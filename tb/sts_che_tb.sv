// Self-checking top-level testbench of sts_che, one scenario per +test=NAME
`timescale 1ns/1ps

module sts_che_tb;

  localparam int StimDepth = 1 << 17;
  localparam int FrameDepth = 1 << 14;
  localparam int FrameLimit = 1024;
  localparam int RegDepth = 256;
  localparam int AccessLimit = 4000;
  localparam int LongestFrame = 1 + 64 + 64;
  localparam real WatchdogNs = 1.2e6;
  localparam logic [31:0] IdValue = 32'h4348_4501;

  // register indices
  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegControl = 8'h01;
  localparam logic [7:0] RegSegments = 8'h02;
  localparam logic [7:0] RegThresholdA = 8'h03;
  localparam logic [7:0] RegThresholdB = 8'h04;
  localparam logic [7:0] RegLoop = 8'h05;
  localparam logic [7:0] RegStatus = 8'h06;
  localparam logic [7:0] RegCounts = 8'h07;
  localparam logic [7:0] RegLatency = 8'h08;

  // clocks
  real clk_period = 8.012;
  real reg_clk_period = 26.041;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts a third of a period late so that its edges never meet clk's at time 0.
  initial begin
    #(reg_clk_period / 3.0);
    forever #(reg_clk_period / 2.0) reg_clk = ~reg_clk;
  end

  // design ports
  // Resets start released and fall at 1 ns, so that the flops see an edge
  // and clear from any start state.
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [23:0] sample_i = '0;
  logic [23:0] sample_q = '0;
  logic west_polarity = 1'b0;
  logic west_pulse = 1'b0;
  logic west_segment_sync = 1'b0;
  logic west_packet_sync = 1'b0;
  wire east_polarity;
  wire east_pulse;
  wire east_segment_sync;
  wire east_packet_sync;
  wire [31:0] readout_data;
  wire readout_valid;
  wire readout_last;
  logic readout_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic bist_en = 1'b0;
  logic [2:0] bist_select = '0;
  logic [8:0] bist_addr = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_mask = '0;
  wire [63:0] bist_rdata;

  sts_che dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .west_polarity     (west_polarity),
    .west_pulse        (west_pulse),
    .west_segment_sync (west_segment_sync),
    .west_packet_sync  (west_packet_sync),
    .east_polarity     (east_polarity),
    .east_pulse        (east_pulse),
    .east_segment_sync (east_segment_sync),
    .east_packet_sync  (east_packet_sync),
    .readout_data      (readout_data),
    .readout_valid     (readout_valid),
    .readout_last      (readout_last),
    .readout_ready     (readout_ready),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .bist_en           (bist_en),
    .bist_select       (bist_select),
    .bist_addr         (bist_addr),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_wdata        (bist_wdata),
    .bist_mask         (bist_mask),
    .bist_rdata        (bist_rdata)
  );

  // failures
  string test_name = "workload";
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

  // case files
  logic [51:0] stim [StimDepth];
  logic [35:0] frame_file [FrameDepth];
  logic [39:0] regs_file [RegDepth];
  logic [31:0] counts_file [1];
  string case_name;
  int stim_length = 0;
  int regs_length = 0;
  int frame_total = 0;
  int frame_start [FrameLimit];
  int frame_size [FrameLimit];
  bit frame_cut [FrameLimit];
  int stim_packet_syncs = 0;
  int stim_first_packet = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    int start;
    bit ended;

    base = {"tests/cases/", name};
    case_name = name;
    if (!file_exists({base, ".stim"}) || !file_exists({base, ".regs"}) ||
        !file_exists({base, ".frames"}) || !file_exists({base, ".counts"})) begin
      fail($sformatf("case %s is missing one of its .stim, .regs, .frames and .counts files", name));
      $display("BENCH FAIL %s: cannot run without the case files", test_name);
      $finish;
    end

    // stimulus
    foreach (stim[i])
      stim[i] = '0;
    $readmemh({base, ".stim"}, stim);
    stim_length = -1;
    stim_packet_syncs = 0;
    stim_first_packet = -1;
    for (int i = 0; i < StimDepth; i++) begin
      if (stim[i] == {52{1'b1}}) begin
        stim_length = i;
        break;
      end
      if (stim[i][51]) begin
        stim_packet_syncs++;
        if (stim_first_packet < 0)
          stim_first_packet = i;
      end
    end
    if (stim_length < 0 || stim_first_packet < 0)
      fail($sformatf("%s.stim has no end marker or no packet sync", name));

    // register writes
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
      fail($sformatf("%s.regs has no end marker", name));

    // expected frames
    foreach (frame_file[i])
      frame_file[i] = '0;
    $readmemh({base, ".frames"}, frame_file);
    frame_total = 0;
    start = 0;
    ended = 1'b0;
    for (int i = 0; i < FrameDepth; i++) begin
      if (frame_file[i] == {36{1'b1}}) begin
        ended = (start == i);
        break;
      end
      if (i == start)
        frame_cut[frame_total] = 1'b0;
      if (frame_file[i][33])
        frame_cut[frame_total] = 1'b1;
      if (frame_file[i][32]) begin
        frame_start[frame_total] = start;
        frame_size[frame_total] = i - start + 1;
        frame_total++;
        start = i + 1;
      end
    end
    if (!ended)
      fail($sformatf("%s.frames has no end marker after a last word", name));

    // counts
    counts_file[0] = '0;
    $readmemh({base, ".counts"}, counts_file);

    $display("case %s: %0d cycles, %0d packet syncs, %0d register writes, %0d frames",
             name, stim_length, stim_packet_syncs, regs_length, frame_total);
  endtask

  // last value that the case's register writes leave in an RW register, as it reads back
  function automatic logic [31:0] case_register(input logic [7:0] index);
    logic [31:0] value;
    case (index)
      RegControl: value = 32'h0;
      RegSegments: value = 32'd64;
      RegLoop: value = 32'h0000_0301;
      default: value = 32'h0;
    endcase
    for (int i = 0; i < regs_length; i++)
      if (regs_file[i][39:32] == index)
        value = regs_file[i][31:0];
    return value & read_mask(index);
  endfunction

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

  // stimulus driver
  int stim_line = -1;
  bit stim_busy = 1'b0;
  int stim_plays = 0;
  int stim_start_cycle = 0;

  task automatic drive_quiet();
    {west_packet_sync, west_segment_sync, west_pulse, west_polarity} = 4'b0000;
    sample_i = '0;
    sample_q = '0;
  endtask

  task automatic play_stim();
    play_stim_until(stim_length);
  endtask

  task automatic play_stim_until(input int end_line);
    stim_busy = 1'b1;
    for (int t = 0; t < end_line; t++) begin
      @(negedge clk);
      {west_packet_sync, west_segment_sync, west_pulse, west_polarity} = stim[t][51:48];
      sample_q = stim[t][47:24];
      sample_i = stim[t][23:0];
      stim_line = t;
      if (t == 0) begin
        stim_start_cycle = sram_rules::cycle;
        stim_plays++;
      end
    end
    @(negedge clk);
    drive_quiet();
    stim_line = stim_length;
    stim_busy = 1'b0;
  endtask

  // The player is marked busy before the fork, because the forked thread only starts once the
  // caller blocks, and a wait on stim_line would otherwise see the previous play.
  task automatic start_stim();
    stim_busy = 1'b1;
    stim_line = -1;
    fork
      play_stim();
    join_none
  endtask

  task automatic wait_stim_line(input int line);
    if (line >= stim_length)
      fail($sformatf("case %s is too short for this test (line %0d of %0d)", case_name, line, stim_length));
    wait (stim_line >= line || !stim_busy);
    if (stim_line < line)
      fail($sformatf("the play of %s ended before line %0d", case_name, line));
  endtask

  // expected frames
  typedef enum logic [1:0] {
    ExpectFile,
    ExpectHeader,
    ExpectZero,
    ExpectAbort
  } expect_kind_t;

  typedef struct packed {
    expect_kind_t kind;
    int index;
    logic [7:0] packet;
    logic [31:0] header;
    int length;
    bit cut_ok;
  } frame_expect_t;

  frame_expect_t expected_frames [$];
  bit lossy = 1'b0;
  bit forbid_valid = 1'b0;
  int frames_checked = 0;
  int frames_lost = 0;
  int partial_frames = 0;
  int partial_words = 0;
  int words_taken = 0;
  logic [31:0] rx_frame [$];
  logic [31:0] rx_headers [$];

  function automatic logic [31:0] file_header(input int index, input logic [7:0] packet);
    return {packet, frame_file[frame_start[index]][23:0]};
  endfunction

  function automatic void expect_case_frames(input int packet_offset);
    frame_expect_t entry;
    for (int f = 0; f < frame_total; f++) begin
      entry.kind = ExpectFile;
      entry.index = f;
      entry.packet = frame_file[frame_start[f]][31:24] + 8'(packet_offset);
      entry.header = '0;
      entry.length = frame_size[f];
      entry.cut_ok = frame_cut[f];
      expected_frames.push_back(entry);
    end
  endfunction

  function automatic void expect_header_only(input logic [31:0] header, input int length, input bit zero_payload);
    frame_expect_t entry;
    entry.kind = zero_payload ? ExpectZero : ExpectHeader;
    entry.index = 0;
    entry.packet = header[31:24];
    entry.header = header;
    entry.length = length;
    entry.cut_ok = 1'b0;
    expected_frames.push_back(entry);
  endfunction

  function automatic void check_frame(input frame_expect_t entry, input bit overrun);
    int size;
    int base;
    int full;
    int lags;
    int count;
    logic [31:0] got;
    logic [31:0] want;
    string what;

    size = rx_frame.size();
    got = rx_frame[0];
    what = $sformatf("frame of packet %0d (%s)", entry.packet, case_name);

    case (entry.kind)
      ExpectAbort: begin
        base = frame_start[entry.index];
        if (rx_frame[size - 1] !== {entry.packet, 24'h00_0020})
          fail($sformatf("%s: last word %08h, expected the aborted frame word %08h",
                         what, rx_frame[size - 1], {entry.packet, 24'h00_0020}));
        if (entry.length >= 0 && size - 1 != entry.length)
          fail($sformatf("%s: %0d words before the aborted frame word, expected %0d", what, size - 1, entry.length));
        for (int w = 0; w < size - 1 && w < frame_size[entry.index]; w++) begin
          want = (w == 0) ? file_header(entry.index, entry.packet) : frame_file[base + w][31:0];
          if (rx_frame[w] !== want) begin
            fail($sformatf("%s: word %0d is %08h, expected %08h", what, w, rx_frame[w], want));
            break;
          end
        end
      end

      ExpectHeader, ExpectZero: begin
        want = entry.header;
        if (lossy)
          want[6] = overrun;
        if (got !== want)
          fail($sformatf("%s: header %08h, expected %08h", what, got, want));
        if (size != entry.length)
          fail($sformatf("%s: %0d words, expected %0d", what, size, entry.length));
        if (entry.kind == ExpectZero)
          for (int w = 1; w < size; w++)
            if (rx_frame[w] !== 32'h0) begin
              fail($sformatf("%s: word %0d is %08h, expected 0", what, w, rx_frame[w]));
              break;
            end
      end

      default: begin
        base = frame_start[entry.index];
        full = frame_size[entry.index];
        want = file_header(entry.index, entry.packet);
        if (lossy)
          want[6] = overrun;
        lags = full - 1 - int'(want[14:8]);

        // A frame stopped by a packet sync is accepted with its first N segment words.
        if (got === want)
          count = full;
        else if (entry.cut_ok && !got[7] && got[14:8] < want[22:16] &&
                 got[31:15] == want[31:15] && got[6:0] == want[6:0])
          count = 1 + lags + int'(got[14:8]);
        else begin
          if (entry.cut_ok)
            fail($sformatf("%s: header %08h, expected %08h or a cut header", what, got, want));
          else
            fail($sformatf("%s: header %08h, expected %08h", what, got, want));
          return;
        end

        if (size != count) begin
          fail($sformatf("%s: %0d words, expected %0d", what, size, count));
          return;
        end
        for (int w = 1; w < count; w++)
          if (rx_frame[w] !== frame_file[base + w][31:0]) begin
            fail($sformatf("%s: word %0d is %08h, expected %08h", what, w, rx_frame[w], frame_file[base + w][31:0]));
            break;
          end
      end
    endcase
  endfunction

  function automatic void take_frame();
    frame_expect_t entry;
    int skipped;
    logic [7:0] packet;

    packet = rx_frame[0][31:24];
    skipped = 0;
    if (expected_frames.size() == 0) begin
      fail($sformatf("unexpected frame: header %08h, %0d words", rx_frame[0], rx_frame.size()));
      return;
    end

    // Lost frames are the expected ones that the received packet number skips.
    if (lossy)
      while (expected_frames.size() != 0 && expected_frames[0].packet != packet) begin
        void'(expected_frames.pop_front());
        skipped++;
      end
    if (expected_frames.size() == 0) begin
      fail($sformatf("frame of packet %0d was not expected here: header %08h", packet, rx_frame[0]));
      return;
    end

    entry = expected_frames.pop_front();
    frames_lost += skipped;
    rx_headers.push_back(rx_frame[0]);
    $display("frame of packet %0d: %0d words, header %08h, %0d lost before it",
             packet, rx_frame.size(), rx_frame[0], skipped);
    check_frame(entry, skipped != 0);
    frames_checked++;
    check_frame_accesses(entry.kind == ExpectAbort, rx_frame[0]);
  endfunction

  // readout receiver
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (armed && rst_n) begin
      if (forbid_valid && readout_valid)
        fail($sformatf("readout_valid with word %08h where no word may be offered", readout_data));
      if (readout_valid && readout_ready) begin
        rx_frame.push_back(readout_data);
        words_taken++;
        if (readout_last) begin
          take_frame();
          rx_frame.delete();
        end else if (rx_frame.size() > LongestFrame) begin
          fail("frame runs past the longest frame without readout_last");
          rx_frame.delete();
        end
      end
    end
  end

  // A compute reset ends a frame without readout_last.
  always @(negedge rst_n)
    if (rx_frame.size() != 0) begin
      partial_frames++;
      partial_words = rx_frame.size();
      rx_frame.delete();
    end

  task automatic wait_frames(input int limit);
    int waited;
    waited = 0;
    while (expected_frames.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d expected frames of %s never arrived", expected_frames.size(), case_name));
        expected_frames.delete();
        return;
      end
    end
  endtask

  task automatic expect_quiet(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (readout_valid)
        fail($sformatf("unexpected readout word %08h", readout_data));
    end
  endtask

  // readout_ready patterns
  typedef enum int {
    ReadyHigh,
    ReadyLow,
    ReadyRandom,
    ReadyStretches
  } ready_mode_t;

  ready_mode_t ready_mode = ReadyHigh;
  int ready_stop_at = -1;
  int stretch_left = 0;
  int stretch_kind = 0;

  always @(negedge clk) begin
    case (ready_mode)
      ReadyHigh: readout_ready = 1'b1;
      ReadyLow: readout_ready = 1'b0;
      ReadyRandom: readout_ready = 1'($urandom_range(1, 0));
      default: begin
        if (stretch_left == 0) begin
          stretch_kind = $urandom_range(2, 0);
          stretch_left = (stretch_kind == 0) ? $urandom_range(900, 150) : $urandom_range(240, 20);
        end
        stretch_left--;
        case (stretch_kind)
          0: readout_ready = 1'b0;
          1: readout_ready = 1'b1;
          default: readout_ready = 1'($urandom_range(1, 0));
        endcase
      end
    endcase
    if (ready_stop_at >= 0 && words_taken >= ready_stop_at)
      readout_ready = 1'b0;
  end

  // east_ follows west_ one cycle later, also in reset
  logic [3:0] west_sampled = '0;

  always @(posedge clk)
    west_sampled <= {west_packet_sync, west_segment_sync, west_pulse, west_polarity};

  always @(negedge clk)
    if (clk_cycle > 2 && {east_packet_sync, east_segment_sync, east_pulse, east_polarity} !== west_sampled)
      fail($sformatf("east_ pins %b, expected west_ of the cycle before, %b",
                     {east_packet_sync, east_segment_sync, east_pulse, east_polarity}, west_sampled));

  // SRAM accesses
  // The monitors in the SRAM models (sram_models.sv) judge every SRAM port cycle by cycle. The bench
  // hands them the BIST requests and the packet syncs that it knows will be accepted, and holds
  // their counts to each segment update, integrity pass and frame.
  bit control_enable = 1'b0;
  bit control_unsure = 1'b0;
  bit control_reset_seen = 1'b0;
  bit bist_en_before = 1'b0;
  int updates_counted = 0;
  int passes_counted = 0;
  int frames_counted = 0;

  always @(posedge clk) begin
    sram_rules::sample(sram_rules::pins_t'({bist_en, bist_select, bist_addr, bist_men, bist_wen, bist_ren, bist_wdata,
                                             bist_mask, west_packet_sync, !rst_n}),
                       control_enable && !control_unsure);
    if (bist_en && !bist_en_before)
      sram_rules::mark(sram_rules::PassMark);
    bist_en_before = bist_en;
  end

  always @(negedge rst_n) begin
    sram_rules::resets++;
    control_enable = 1'b0;
    control_reset_seen = 1'b1;
    sram_rules::mark(sram_rules::FrameMark);
    sram_rules::mark(sram_rules::PassMark);
  end

  function automatic int place_address(input int place, input int word);
    return 32 * (place % 16) + word;
  endfunction

  // The checks below walk each table in one flat loop of more than 64 steps, which Verilator keeps
  // as a loop. It unrolls nested short loops into megabytes of C++ that take minutes to compile.

  // The readout reads every word of a frame once through port B: the slot's LAGS/2 CIR words on each
  // combined SRAM and the result words, segment 2j on u_combined_mem[0] and 2j+1 on [1].
  function automatic void check_readout_reads(input logic [31:0] header);
    int port;
    int address;
    int checked;
    int slot;
    int got;
    int want;
    int region;
    int word;

    frames_counted++;
    checked = int'(header[14:8]);
    slot = 0;
    for (int index = 0; index < 128; index++)
      if (sram_rules::reads_since(sram_rules::FrameMark, 6 + index / 64, 128 + index % 64) != 0)
        slot = 1;
    for (int index = 0; index < 512; index++) begin
      port = 6 + index / 256;
      address = index % 256;
      got = sram_rules::reads_since(sram_rules::FrameMark, port, address);
      region = address / 32;
      word = address % 32;
      if (region == 2 + 2 * slot)
        want = (word < sram_rules::Pairs) ? 1 : 0;
      else if (region == 3 + 2 * slot)
        want = (word < ((port == 6) ? (checked + 1) / 2 : checked / 2)) ? 1 : 0;
      else
        want = 0;
      if (got != want) begin
        fail($sformatf("frame of packet %0d: the readout read word %0d of u_combined_mem[%0d] %0d times, expected %0d",
                       header[31:24], address, port - 6, got, want));
        return;
      end
    end
  endfunction

  // The integrity pass reads each checked segment's words once, with the slot's CIR words beside
  // them, and writes one result word for each. A pass stopped by a packet sync may have read the
  // first words of the next segment.
  function automatic void check_pass_accesses(input logic [31:0] header);
    int port;
    int address;
    int place;
    int segments;
    int checked;
    int partial;
    int slot;
    int got;
    int want;
    int region;
    int word;

    passes_counted++;
    segments = int'(header[22:16]);
    checked = int'(header[14:8]);
    partial = 0;
    if (checked < segments)
      while (partial < sram_rules::Pairs &&
             sram_rules::reads_since(sram_rules::PassMark, checked / 16, place_address(checked, partial)) == 1)
        partial++;
    slot = 0;
    for (int index = 0; index < 128; index++)
      if (sram_rules::reads_since(sram_rules::PassMark, 4 + index / 64, 128 + index % 64) != 0 ||
          sram_rules::writes_since(sram_rules::PassMark, 6 + index / 64, 128 + index % 64) != 0)
        slot = 1;

    for (int index = 0; index < 64 * 32; index++) begin
      place = index / 32;
      word = index % 32;
      got = sram_rules::reads_since(sram_rules::PassMark, place / 16, place_address(place, word));
      want = (place < checked || (place == checked && word < partial)) ? 1 : 0;
      if (got != want) begin
        fail($sformatf("integrity pass of packet %0d (%0d of %0d checked): word %0d of segment %0d read %0d times, expected %0d",
                       header[31:24], checked, segments, word, place, got, want));
        return;
      end
    end

    for (int index = 0; index < 4 * 128; index++) begin
      port = 4 + index / 128;
      address = 64 + index % 128;
      region = address / 32;
      word = address % 32;
      if (port < 6) begin
        got = sram_rules::reads_since(sram_rules::PassMark, port, address);
        want = (region == 2 + 2 * slot) ? checked + ((word < partial) ? 1 : 0) : 0;
      end else if (region == 3 || region == 5) begin
        got = sram_rules::writes_since(sram_rules::PassMark, port, address);
        want = (region == 3 + 2 * slot && word < ((port == 6) ? (checked + 1) / 2 : checked / 2)) ? 1 : 0;
      end else
        continue;
      if (got != want) begin
        fail($sformatf("integrity pass of packet %0d (%0d of %0d checked): %s of word %0d on port %s of u_combined_mem[%0d]: %0d, expected %0d",
                       header[31:24], checked, segments, sram_rules::pick(port < 6, "reads", "writes"), address,
                       (port < 6) ? "A" : "B", port % 2, got, want));
        return;
      end
    end
  endfunction

  // Frames cut short by BIST are not judged, and every frame starts the next count.
  function automatic void check_frame_accesses(input bit aborted, input logic [31:0] header);
    if (!aborted) begin
      check_readout_reads(header);
      if (!lossy && ready_mode == ReadyHigh && ready_stop_at < 0)
        check_pass_accesses(header);
    end
    sram_rules::mark(sram_rules::FrameMark);
    sram_rules::mark(sram_rules::PassMark);
  endfunction

  // One segment update, seen in the 128 cycles from cycle 0 - 8 of its schedule. Segment 0 reads
  // no combined SRAM, every other one reads the other copy twice, and the last one writes the
  // result slot. The last window also holds the start of the integrity pass, which is left to
  // the pass's own check.
  function automatic void check_segment_window(input int segment, input int segments);
    bit last;
    int port;
    int address;
    bit write;
    int slot;
    int got;
    int want;
    int region;
    int word;

    updates_counted++;
    last = (segment == segments - 1);
    slot = 0;
    for (int index = 0; index < 32; index++)
      if (sram_rules::writes_since(sram_rules::SegmentMark, 6, 128 + index) != 0)
        slot = 1;

    for (int index = 0; index < sram_rules::Ports * sram_rules::Words * 2; index++) begin
      port = index / (2 * sram_rules::Words);
      address = (index / 2) % sram_rules::Words;
      write = index % 2;
      if (port >= 4 && address >= 256)
        continue;
      region = (port < 4) ? address / 32 : address / 32 % 8;
      word = address % 32;
      got = write ? sram_rules::writes_since(sram_rules::SegmentMark, port, address)
                  : sram_rules::reads_since(sram_rules::SegmentMark, port, address);
      if (port < 4) begin
        if (!write && last)
          continue;
        want = (write && port == segment / 16 && region == segment % 16 && word < sram_rules::Pairs) ? 1 : 0;
      end else if (port < 6) begin
        if (last && (region == 2 || region == 4))
          continue;
        want = (!write && segment != 0 && region == ((segment % 2 == 1) ? 0 : 1)) ? 2 : 0;
      end else begin
        if (!write || (last && (region == 3 || region == 5)))
          continue;
        want = (region == (last ? 2 + 2 * slot : segment % 2)) ? 1 : 0;
      end
      if (got != want) begin
        fail($sformatf("update of segment %0d of %0d: %0d %s of word %0d on %s, expected %0d",
                       segment, segments, got, sram_rules::pick(write, "writes", "reads"), address, sram_rules::port_name(port), want));
        return;
      end
    end
  endfunction

  // Follows the next play of a case whose segment syncs all come 128 cycles apart and are all
  // accepted, and checks each update in its own window.
  task automatic watch_segments();
    int plays;
    int segments;
    int segment;
    int sync_cycle;

    plays = stim_plays;
    wait (stim_plays != plays);
    segments = int'(case_register(RegSegments));
    if (segments == 0 || segments > 64)
      segments = 64;
    segment = -1;
    for (int line = 0; line < stim_length; line++) begin
      if (stim[line][51])
        segment = 0;
      if (stim[line][50] && segment >= 0 && segment < segments) begin
        sync_cycle = stim_start_cycle + line;
        wait (sram_rules::cycle > sync_cycle + 119);
        sram_rules::mark(sram_rules::SegmentMark);
        wait (sram_rules::cycle > sync_cycle + 247);
        check_segment_window(segment, segments);
        segment++;
      end
    end
  endtask

  // readout protocol
  assert property (@(posedge clk) disable iff (!armed || !rst_n)
                   readout_valid && !readout_ready |=> readout_valid && $stable(readout_data) && $stable(readout_last))
    else fail("offered readout word changed or was withdrawn before it moved");

  assert property (@(posedge clk) disable iff (!armed)
                   !rst_n || !$past(rst_n) |-> !readout_valid)
    else fail("readout_valid during the compute reset or in the cycle after it");

  // register port handshake
  assert property (@(posedge reg_clk) disable iff (!armed || !reg_rst_n)
                   $rose(cfg_ack) |-> $past(cfg_req))
    else fail("cfg_ack rose without a request");

  assert property (@(posedge reg_clk) disable iff (!armed || !reg_rst_n)
                   $fell(cfg_ack) |-> !$past(cfg_req))
    else fail("cfg_ack fell while the request was still up");

  assert property (@(posedge reg_clk) disable iff (!armed)
                   !reg_rst_n |-> !cfg_ack)
    else fail("cfg_ack high during the register port reset");

  assert property (@(posedge reg_clk) disable iff (!armed || !reg_rst_n)
                   cfg_ack && $past(cfg_ack) && !cfg_write |-> $stable(cfg_rdata))
    else fail("cfg_rdata changed while cfg_ack was high");

  // register port host
  bit access_busy = 1'b0;
  bit access_abandoned = 1'b0;

  // The host is reset with the register port, so it drops its request at once.
  always @(negedge reg_rst_n)
    cfg_req = 1'b0;

  task automatic reg_access(input bit write, input logic [7:0] index, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data);
    int guard;

    access_busy = 1'b1;
    access_abandoned = 1'b0;
    read_data = '0;

    // new request only after cfg_ack was seen low
    if (!at_once) begin
      guard = 0;
      do begin
        @(negedge reg_clk);
        guard++;
        if (guard > AccessLimit) begin
          fail("cfg_ack never fell before a new access");
          access_busy = 1'b0;
          return;
        end
      end while (cfg_ack !== 1'b0 || !reg_rst_n);
    end
    cfg_write = write;
    cfg_addr = index;
    cfg_wdata = data;
    cfg_req = 1'b1;
    if (write && index == RegControl) begin
      control_unsure = 1'b1;
      control_reset_seen = 1'b0;
    end

    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (!reg_rst_n) begin
        access_abandoned = 1'b1;
        access_busy = 1'b0;
        return;
      end
      if (guard > AccessLimit) begin
        fail($sformatf("no cfg_ack for the %s of register %02h", write ? "write" : "read", index));
        cfg_req = 1'b0;
        access_busy = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    if (write && index == RegControl && !control_reset_seen) begin
      control_enable = data[0];
      control_unsure = 1'b0;
    end

    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (!reg_rst_n) begin
        access_abandoned = 1'b1;
        access_busy = 1'b0;
        return;
      end
      if (guard > AccessLimit) begin
        fail("cfg_ack never fell after the request did");
        access_busy = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b0);
    access_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] index, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, index, data, 1'b0, unused);
  endtask

  // Reads put all ones on cfg_wdata, which must be ignored.
  task automatic reg_read(input logic [7:0] index, output logic [31:0] data);
    reg_access(1'b0, index, 32'hFFFF_FFFF, 1'b0, data);
  endtask

  task automatic reg_expect(input logic [7:0] index, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(index, got);
    if (got !== want)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, index, got, want));
  endtask

  task automatic apply_regs();
    for (int i = 0; i < regs_length; i++)
      reg_write(regs_file[i][39:32], regs_file[i][31:0]);
  endtask

  task automatic check_counts(input logic [31:0] lost, input string what);
    reg_expect(RegCounts, counts_file[0] + (lost << 16), what);
  endtask

  task automatic check_packet_number(input int packets, input string what);
    logic [31:0] status;
    reg_read(RegStatus, status);
    if (status[15:8] !== 8'(packets))
      fail($sformatf("%s: STATUS next packet number %0d, expected %0d", what, status[15:8], packets));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(RegStatus, status);
      if (status[1:0] == 2'b00)
        return;
      repeat (64) @(negedge clk);
    end
    fail($sformatf("%s: the packet and its integrity pass never finished", what));
  endtask

  // Compute reset that ends on a reg_clk falling edge, so that the caller can start an access in
  // the first reg_clk cycle after it. Where no access can have been performed, cfg_ack is
  // checked on every clk edge meanwhile.
  bit reset_busy = 1'b0;

  task automatic compute_reset(input real low_ns, input bit ack_low);
    realtime start;
    reset_busy = 1'b1;
    rst_n = 1'b0;
    start = $realtime;
    while ($realtime - start < low_ns) begin
      @(negedge clk);
      if (ack_low && cfg_ack !== 1'b0)
        fail("cfg_ack high during the compute reset");
    end
    @(negedge reg_clk);
    if (ack_low && cfg_ack !== 1'b0)
      fail("cfg_ack high during the compute reset");
    rst_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  task automatic start_bench();
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    drive_quiet();
    repeat (3) @(negedge clk);
    armed = 1'b1;
    sram_rules::arm();
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // Plays a whole case with readout_ready high and checks every frame, COUNTS and the packet number.
  task automatic run_case(input string name, input int frame_wait);
    if (case_name != name)
      load_case(name);
    apply_regs();
    lossy = 1'b0;
    ready_mode = ReadyHigh;
    expect_case_frames(0);
    play_stim();
    wait_frames(frame_wait);
    expect_quiet(300);
    check_counts(0, $sformatf("COUNTS after %s", name));
    check_packet_number(stim_packet_syncs, name);
  endtask

  // workload
  task automatic test_workload();
    logic [31:0] value;
    int last_segment;
    int shortest;
    int longest;
    int segments;

    load_case("workload");

    // The run only proves throughput if segments follow each other without a gap.
    shortest = 1 << 30;
    longest = 0;
    segments = 0;
    last_segment = -1;
    for (int t = 0; t < stim_length; t++) begin
      if (stim[t][51])
        last_segment = -1;
      if (stim[t][50]) begin
        if (last_segment >= 0) begin
          shortest = (t - last_segment < shortest) ? t - last_segment : shortest;
          longest = (t - last_segment > longest) ? t - last_segment : longest;
        end
        last_segment = t;
        segments++;
      end
    end
    $display("workload: %0d segment syncs, %0d to %0d cycles apart within a packet", segments, shortest, longest);
    if (shortest != 128 || longest != 128)
      fail("workload segments are not back to back at 128 cycles, so throughput is not exercised");
    for (int f = 0; f < frame_total; f++)
      if (frame_file[frame_start[f]][14:7] != {7'd64, 1'b1})
        fail($sformatf("workload frame %0d is not a complete frame of 64 segments", f));

    fork
      watch_segments();
    join_none
    run_case("workload", 40000);

    // no segment sync ignored, no packet dropped
    reg_read(RegCounts, value);
    if (value[7:0] != 0 || value[31:24] != 0)
      fail($sformatf("workload ignored segment syncs or dropped packets: COUNTS %08h", value));

    reg_read(RegLatency, value);
    if (value[7:0] == 0 || value[15:8] > value[7:0])
      fail($sformatf("LATENCY %08h: longest update 0 or shorter than the last one", value));
    $display("FIGURE segment_update_cycles %0d", value[7:0]);
  endtask

  // edges
  task automatic test_edges();
    int packets;
    int last_segment;

    run_case("edges", 40000);
    packets = stim_packet_syncs;

    // A drift packet stopped 600 cycles into its integrity pass leaves a cut frame, and the
    // next packet, whose updates run while the stopped pass would still be going, is untouched.
    load_case("drift");
    last_segment = 0;
    for (int t = 0; t < stim_length; t++)
      if (stim[t][50])
        last_segment = t;
    reg_write(RegCounts, 32'hFFFF_FFFF);
    apply_regs();
    expect_case_frames(packets);
    expected_frames[expected_frames.size() - 1].cut_ok = 1'b1;
    expect_case_frames(packets + 1);
    rx_headers.delete();
    play_stim_until(last_segment + 127 + 600 - stim_first_packet);

    // The stopping packet sync goes in about 600 cycles into the pass, a few reads into a segment,
    // so that an access after the stop would show at the SRAM pins. Its line starts
    // stim_first_packet + 1 cycles after the play, and a segment of the pass takes 57 cycles.
    while ((sram_rules::cycle + stim_first_packet + 1 - sram_rules::integrity_run_start) % 57 != 5)
      @(negedge clk);
    start_stim();
    wait_stim_line(stim_first_packet + 2);
    if (sram_rules::stop_sync - sram_rules::integrity_run_start != 5)
      fail($sformatf("the packet sync came %0d cycles after a segment's first integrity read, not 5",
                     sram_rules::stop_sync - sram_rules::integrity_run_start));
    wait (!stim_busy);
    wait_frames(20000);
    expect_quiet(300);
    if (rx_headers.size() != 2 || rx_headers[0][7] !== 1'b0)
      fail("the packet sync during the integrity pass did not leave a cut frame");
    reg_expect(RegCounts, 2 * counts_file[0], "COUNTS after the stopped integrity pass");
    check_packet_number(packets + 2, "after the stopped integrity pass");
  endtask

  // drift
  task automatic test_drift();
    logic [31:0] status;
    int last_segment;

    load_case("drift");
    for (int f = 0; f < frame_total; f++)
      if (frame_file[frame_start[f]][22:16] != 7'd32)
        fail($sformatf("drift frame %0d does not carry S = 32", f));
    last_segment = 0;
    for (int t = 0; t < stim_length; t++)
      if (stim[t][50])
        last_segment = t;

    // STATUS while segments are collected and during the integrity pass
    apply_regs();
    expect_case_frames(0);
    fork
      watch_segments();
    join_none
    start_stim();
    wait_stim_line(stim_first_packet + 5 * 128);
    reg_read(RegStatus, status);
    if (status[1:0] !== 2'b01 || status[15:8] !== 8'd1)
      fail($sformatf("STATUS %08h while segments are collected", status));
    wait_stim_line(last_segment + 128 + 400);
    reg_read(RegStatus, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %08h during the integrity pass", status));
    wait (!stim_busy);
    wait_frames(20000);
    expect_quiet(300);
    check_counts(0, "COUNTS after drift");
    check_packet_number(stim_packet_syncs, "drift");
  endtask

  // compute reset alone
  task automatic test_reset_compute();
    logic [31:0] value;
    logic [31:0] threshold;

    load_case("drift");
    threshold = case_register(RegThresholdA);
    apply_regs();
    expect_case_frames(0);

    // during a packet, with a pulse shorter than a reg_clk cycle
    start_stim();
    wait_stim_line(stim_first_packet + 5 * 128);
    @(negedge reg_clk);
    #(reg_clk_period - 18.0);
    expected_frames.delete();
    compute_reset(0.0, 1'b1);
    reg_access(1'b0, RegControl, 32'hFFFF_FFFF, 1'b1, value);
    if (value !== 32'h0)
      fail($sformatf("CONTROL reads %08h in the first access after the compute reset, expected 0", value));
    reg_expect(RegSegments, 32'd64, "SEGMENTS after the compute reset");
    reg_expect(RegStatus, 32'h0, "STATUS after the compute reset");
    wait (!stim_busy);
    expect_quiet(200);

    // Packet syncs are ignored until enable is written. Two compute resets land on accesses
    // whose cfg_ack has not risen: a write, which must be performed after the reset, and a read,
    // which must return the value after the reset.
    start_stim();
    wait_stim_line(stim_first_packet + 3 * 128);
    reg_expect(RegStatus, 32'h0, "STATUS while packet syncs arrive with enable at 0");

    fork
      begin
        wait (cfg_req === 1'b1);
        @(posedge reg_clk);
        #2.0;
        compute_reset(20 * clk_period, 1'b1);
      end
    join_none
    reg_write(RegThresholdA, threshold);
    reg_expect(RegThresholdA, threshold, "write retried after a compute reset");

    reg_write(RegSegments, 32'd7);
    reg_expect(RegSegments, 32'd7, "SEGMENTS before the second reset");
    fork
      begin
        wait (cfg_req === 1'b1);
        @(posedge reg_clk);
        #2.0;
        compute_reset(12 * clk_period, 1'b1);
      end
    join_none
    reg_read(RegSegments, value);
    if (value !== 32'd64)
      fail($sformatf("read across a compute reset returned %08h, expected the reset value 64", value));
    reg_expect(RegControl, 32'h0, "CONTROL after the compute reset");
    wait (!stim_busy);
    reg_expect(RegStatus, 32'h0, "STATUS after a packet with enable at 0");
    expect_quiet(200);

    // while a frame is being read out
    apply_regs();
    expect_case_frames(0);
    ready_mode = ReadyRandom;
    start_stim();
    begin
      int waited;
      waited = 0;
      while (rx_frame.size() < 30 && waited < 40000) begin
        @(negedge clk);
        waited++;
      end
      if (rx_frame.size() < 30)
        fail("the drift frame never started");
    end
    expected_frames.delete();
    partial_frames = 0;
    compute_reset(10 * clk_period, 1'b1);
    reg_access(1'b0, RegStatus, 32'hFFFF_FFFF, 1'b1, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads %08h in the first access after the compute reset, expected 0", value));
    if (partial_frames != 1)
      fail("the compute reset did not end the frame in progress");
    ready_mode = ReadyHigh;
    reg_expect(RegControl, 32'h0, "CONTROL after the compute reset");
    wait (!stim_busy);
    expect_quiet(200);

    // Compute resets swept across a write in 8 ns steps. A write performed before the reset is
    // undone by it and one not yet performed is retried, so either value may remain, but the
    // access completes once and the next read gets its own data.
    for (int step = 0; step < 20; step++) begin
      fork
        begin
          wait (cfg_req === 1'b1);
          @(posedge reg_clk);
          #(2.0 + 8.0 * step);
          compute_reset(6 * clk_period, 1'b0);
        end
      join_none
      reg_write(RegThresholdB, 32'h0000_1234);
      wait (!reset_busy);
      reg_read(RegThresholdB, value);
      if (value !== 32'h0000_1234 && value !== 32'h0)
        fail($sformatf("THRESHOLD_B reads %08h after a compute reset %0d ns into its write", value, 2 + 8 * step));
      reg_expect(RegLoop, 32'h0000_0301, "read after a compute reset across a write");
    end

    // a new packet after enabling again
    reg_write(RegCounts, 32'hFFFF_FFFF);
    apply_regs();
    expect_case_frames(0);
    play_stim();
    wait_frames(20000);
    expect_quiet(200);
    check_counts(0, "COUNTS after the compute resets");
    check_packet_number(1, "after the compute resets");
  endtask

  // register port reset alone
  task automatic test_reset_register();
    logic [31:0] value;
    logic [31:0] scratch;

    load_case("drift");
    apply_regs();
    expect_case_frames(0);
    start_stim();

    // in the middle of a read, before cfg_ack
    wait_stim_line(stim_first_packet + 4 * 128);
    fork
      reg_access(1'b0, RegThresholdA, 32'hFFFF_FFFF, 1'b0, scratch);
    join_none
    wait (cfg_req === 1'b1);
    @(posedge reg_clk);
    @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    wait (!access_busy);
    if (!access_abandoned)
      fail("the access did not see the register port reset");
    reg_rst_n = 1'b1;
    reg_access(1'b0, RegId, 32'hFFFF_FFFF, 1'b1, value);
    if (value !== IdValue)
      fail($sformatf("ID reads %08h in the first access after the register port reset", value));
    reg_expect(RegThresholdA, case_register(RegThresholdA), "THRESHOLD_A after the register port reset");

    // with cfg_ack high, before the request falls
    wait_stim_line(stim_first_packet + 10 * 128);
    fork
      reg_access(1'b1, RegThresholdB, case_register(RegThresholdB), 1'b0, scratch);
    join_none
    wait (cfg_ack === 1'b1);
    #2.0;
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    wait (!access_busy);
    reg_rst_n = 1'b1;
    reg_access(1'b0, RegSegments, 32'hFFFF_FFFF, 1'b1, value);
    if (value !== case_register(RegSegments))
      fail($sformatf("SEGMENTS reads %08h in the first access after the register port reset", value));

    // after the request fell, while cfg_ack is still high
    wait_stim_line(stim_first_packet + 16 * 128);
    @(negedge reg_clk);
    cfg_write = 1'b0;
    cfg_addr = RegLoop;
    cfg_wdata = 32'hFFFF_FFFF;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    @(negedge reg_clk);
    cfg_req = 1'b0;
    @(posedge reg_clk);
    #2.0;
    if (cfg_ack !== 1'b1)
      fail("cfg_ack fell in the same cycle as the request");
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_access(1'b0, RegLoop, 32'hFFFF_FFFF, 1'b1, value);
    if (value !== case_register(RegLoop))
      fail($sformatf("LOOP reads %08h in the first access after the register port reset", value));

    // with no access
    wait_stim_line(stim_first_packet + 24 * 128);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_access(1'b0, RegControl, 32'hFFFF_FFFF, 1'b1, value);
    if (value !== case_register(RegControl))
      fail($sformatf("CONTROL reads %08h in the first access after the register port reset", value));

    // the packet carries on untouched
    for (logic [7:0] index = RegControl; index <= RegLoop; index++)
      reg_expect(index, case_register(index), "configuration after the register port resets");
    wait (!stim_busy);
    wait_frames(20000);
    expect_quiet(200);
    check_counts(0, "COUNTS after the register port resets");
    check_packet_number(1, "after the register port resets");
  endtask

  // short synthetic packets of zero samples, S = 2, that raise every count but lost results
  task automatic play_count_traffic();
    for (int c = 0; c < 1400; c++) begin
      @(negedge clk);
      drive_quiet();
      west_packet_sync = (c == 0) || (c == 300);
      west_segment_sync = (c == 0) || (c == 64) || (c == 131) || (c == 132) || (c == 260) ||
                          (c == 300) || (c == 428) || (c == 556);
    end
    @(negedge clk);
    drive_quiet();
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] reset_values [9] = '{IdValue, 32'h0, 32'd64, 32'h0, 32'h0, 32'h0000_0301, 32'h0, 32'h0, 32'h0};

    // reset values
    for (int index = 0; index <= 8; index++)
      reg_expect(8'(index), reset_values[index], "reset value");

    // read and write
    for (int index = 1; index <= 5; index++) begin
      foreach (patterns[p]) begin
        reg_write(8'(index), patterns[p]);
        reg_expect(8'(index), patterns[p] & read_mask(8'(index)), "read back");
      end
      reg_write(8'(index), reset_values[index]);
    end
    reg_write(RegId, 32'hFFFF_FFFF);
    reg_expect(RegId, IdValue, "ID after a write");
    reg_write(RegStatus, 32'hFFFF_FFFF);
    reg_expect(RegStatus, 32'h0, "STATUS after a write");
    reg_write(RegCounts, 32'hFFFF_FFFF);
    reg_write(RegLatency, 32'hFFFF_FFFF);

    // unmapped indices read 0 and take no write
    for (int index = 9; index <= 255; index++)
      reg_write(8'(index), 32'hFFFF_FFFF);
    for (int index = 9; index <= 255; index++)
      reg_expect(8'(index), 32'h0, "unmapped index");
    for (int index = 0; index <= 8; index++)
      reg_expect(8'(index), reset_values[index], "after writes to unmapped indices");

    // counts and latency from short packets of zero samples
    reg_write(RegSegments, 32'd2);
    reg_write(RegControl, 32'h1);
    expect_header_only({8'd1, 1'b0, 7'd2, 1'b0, 7'd2, 8'h80}, 67, 1'b1);
    play_count_traffic();
    wait_frames(3000);
    reg_expect(RegCounts, 32'h0100_0202, "COUNTS after the short packets");
    check_packet_number(2, "after the short packets");
    reg_read(RegLatency, value);
    if (value[7:0] == 0 || value[15:8] == 0 || value[15:8] > value[7:0] || value[31:16] != 0)
      fail($sformatf("LATENCY %08h after the short packets", value));

    // RW1C clears each field whose write bits are not all 0
    reg_write(RegCounts, 32'h0000_0000);
    reg_expect(RegCounts, 32'h0100_0202, "COUNTS after writing 0");
    reg_write(RegCounts, 32'h0000_0100);
    reg_expect(RegCounts, 32'h0100_0002, "COUNTS after clearing excess segments");
    reg_write(RegCounts, 32'h8000_0000);
    reg_expect(RegCounts, 32'h0000_0002, "COUNTS after clearing dropped packets");
    reg_write(RegCounts, 32'h0001_0040);
    reg_expect(RegCounts, 32'h0000_0000, "COUNTS after clearing ignored segment syncs");
    reg_write(RegLatency, 32'h0000_8000);
    reg_expect(RegLatency, {24'h0, value[7:0]}, "LATENCY after clearing the last update");
    reg_write(RegLatency, 32'h0000_0001);
    reg_expect(RegLatency, 32'h0, "LATENCY after clearing the longest update");

    // Writes during a packet wait for the next packet sync. The garbage written here would
    // change every result word if it acted at once.
    load_case("drift");
    apply_regs();
    expect_case_frames(2);
    start_stim();
    wait_stim_line(stim_first_packet + 10 * 128);
    reg_write(RegThresholdA, 32'hFFFF_FFFF);
    reg_write(RegThresholdB, 32'h0000_FFFF);
    reg_write(RegLoop, 32'h0000_0F0F);
    reg_write(RegSegments, 32'd8);
    reg_write(RegControl, 32'h0);
    wait (!stim_busy);
    wait_frames(20000);
    check_counts(0, "COUNTS after a packet with writes in it");
    check_packet_number(3, "after a packet with writes in it");

    // enable at 0 is sampled at the next packet sync, which is ignored
    play_stim();
    expect_quiet(300);
    reg_expect(RegStatus, 32'h0000_0300, "STATUS after a packet sync with enable at 0");

    // S = 8 is sampled at the next accepted packet sync, and the case's values written during
    // that packet act at the one after it
    reg_write(RegControl, 32'h1);
    expect_header_only({8'd3, 1'b0, 7'd8, 1'b0, 7'd8, 8'h80}, 1 + 64 + 8, 1'b0);
    start_stim();
    wait_stim_line(stim_first_packet + 3 * 128);
    apply_regs();
    wait (!stim_busy);
    wait_idle("packet with S = 8");
    wait_frames(20000);

    reg_write(RegCounts, 32'hFFFF_FFFF);
    expect_case_frames(4);
    play_stim();
    wait_frames(20000);
    expect_quiet(200);
    check_counts(0, "COUNTS after the packet with the case's values");
    check_packet_number(5, "after the register tests");
  endtask

  // BIST port
  logic [63:0] bist_model [6][512];
  logic [63:0] bist_due_value [5];
  bit bist_due [5] = '{default: 1'b0};
  logic [63:0] bist_last = '0;
  bit bist_last_valid = 1'b0;
  int bist_step = 0;

  function automatic int bist_memory(input logic [2:0] select);
    return (select < 4) ? int'(select) : 4 + int'(select[0]);
  endfunction

  function automatic logic [63:0] bist_pattern(input int memory, input int address, input int round);
    logic [31:0] low;
    low = 32'(address) * 32'h9E37_79B9 ^ 32'(memory) * 32'h85EB_CA6B ^ 32'(round) * 32'hC2B2_AE35;
    return {~{low[12:0], low[31:13]} ^ 32'(address << 9), low};
  endfunction

  // One cycle of the BIST port. The read data of a read requested in cycle t is checked in
  // cycle t + 4, and bist_rdata must hold in every other cycle.
  task automatic bist_cycle(input bit enable, input logic [2:0] select, input int address, input bit men,
                            input bit wen, input bit ren, input logic [63:0] data, input logic [63:0] mask,
                            input bit performed);
    int slot;
    int memory;
    int word;
    logic [63:0] width_mask;

    @(negedge clk);
    slot = bist_step % 5;
    if (bist_due[slot]) begin
      if (bist_rdata !== bist_due_value[slot])
        fail($sformatf("bist_rdata %016h four cycles after a read, expected %016h", bist_rdata, bist_due_value[slot]));
      bist_last = bist_due_value[slot];
      bist_last_valid = 1'b1;
      bist_due[slot] = 1'b0;
    end else if (bist_last_valid && bist_rdata !== bist_last)
      fail($sformatf("bist_rdata changed to %016h in a cycle with no read, held %016h", bist_rdata, bist_last));

    bist_en = enable;
    bist_select = select;
    bist_addr = 9'(address);
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_wdata = data;
    bist_mask = mask;

    memory = bist_memory(select);
    word = (memory < 4) ? address % 512 : address % 256;
    width_mask = (memory < 4) ? {64{1'b1}} : 64'h0000_0000_FFFF_FFFF;
    if (performed && men && wen)
      bist_model[memory][word] = (bist_model[memory][word] & ~mask | data & mask) & width_mask;
    if (performed && men && ren && !wen) begin
      bist_due[(bist_step + 4) % 5] = 1'b1;
      bist_due_value[(bist_step + 4) % 5] = bist_model[memory][word];
    end
    bist_step++;
  endtask

  task automatic bist_idle(input bit enable, input int cycles);
    repeat (cycles)
      bist_cycle(enable, 3'd0, 0, 1'b0, 1'b0, 1'b0, '0, '0, 1'b1);
  endtask

  task automatic bist_sweep();
    int depth;
    int memory;
    logic [63:0] data;
    logic [63:0] mask;

    // full writes through port A, then masked writes through the segment SRAMs and port B
    for (int select = 0; select <= 5; select++) begin
      memory = bist_memory(3'(select));
      depth = (memory < 4) ? 512 : 256;
      for (int address = 0; address < depth; address++)
        bist_cycle(1'b1, 3'(select), (memory < 4) ? address : address + 256 * (address % 2), 1'b1, 1'b1, 1'b0,
                   bist_pattern(memory, address, 0), {64{1'b1}}, 1'b1);
    end
    for (int select = 0; select <= 7; select++) begin
      if (select == 4 || select == 5)
        continue;
      memory = bist_memory(3'(select));
      depth = (memory < 4) ? 512 : 256;
      for (int address = 0; address < depth; address++) begin
        data = ~bist_pattern(memory, address, 1);
        mask = bist_pattern(memory, address, 2) ^ {32'(address), 32'(address << 16)};
        bist_cycle(1'b1, 3'(select), (memory < 4) ? address : address + 256 * ((address / 2) % 2), 1'b1, 1'b1, 1'b0,
                   data, mask, 1'b1);
      end
    end

    // read back every word through every select, with idle cycles in between
    for (int select = 0; select <= 7; select++) begin
      memory = bist_memory(3'(select));
      depth = (memory < 4) ? 512 : 256;
      for (int address = 0; address < depth; address++) begin
        bist_cycle(1'b1, 3'(select), (memory < 4) ? address : address + 256 * ((address / 4) % 2), 1'b1, 1'b0, 1'b1,
                   '0, '0, 1'b1);
        if (address % 61 == 0)
          bist_idle(1'b1, 1 + address % 3);
      end
    end
    bist_idle(1'b1, 5);

    // no access without bist_men
    bist_cycle(1'b1, 3'd2, 5, 1'b0, 1'b1, 1'b0, 64'h0123_4567_89AB_CDEF, {64{1'b1}}, 1'b0);
    bist_cycle(1'b1, 3'd2, 5, 1'b0, 1'b0, 1'b1, '0, '0, 1'b0);
    bist_cycle(1'b1, 3'd2, 5, 1'b1, 1'b0, 1'b1, '0, '0, 1'b1);
    bist_idle(1'b1, 4);
  endtask

  // accesses around a fall and a rise of bist_en, on one SRAM
  task automatic bist_enable_window(input logic [2:0] select);
    int memory;
    memory = bist_memory(select);
    for (int address = 0; address < 8; address++)
      bist_cycle(1'b1, select, address, 1'b1, 1'b1, 1'b0, bist_pattern(memory, address, 5), {64{1'b1}}, 1'b1);
    bist_idle(1'b1, 2);
    bist_last_valid = 1'b0;

    bist_cycle(1'b1, select, 0, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 0, 6), {64{1'b1}}, 1'b1);
    bist_cycle(1'b0, select, 1, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 1, 6), {64{1'b1}}, 1'b0);
    bist_cycle(1'b0, select, 2, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 2, 6), {64{1'b1}}, 1'b0);
    bist_idle(1'b0, 12);
    bist_cycle(1'b1, select, 3, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 3, 6), {64{1'b1}}, 1'b0);
    bist_cycle(1'b1, select, 4, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 4, 6), {64{1'b1}}, 1'b0);
    bist_cycle(1'b1, select, 5, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 5, 6), {64{1'b1}}, 1'b0);
    bist_cycle(1'b1, select, 6, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 6, 6), {64{1'b1}}, 1'b1);
    bist_idle(1'b1, 2);

    // a single low cycle of bist_en closes the enables for as long as a full change does
    for (int address = 8; address < 16; address++)
      bist_cycle(1'b1, select, address, 1'b1, 1'b1, 1'b0, bist_pattern(memory, address, 5), {64{1'b1}}, 1'b1);
    bist_idle(1'b1, 2);
    bist_cycle(1'b1, select, 8, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 8, 6), {64{1'b1}}, 1'b1);
    bist_cycle(1'b0, select, 9, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 9, 6), {64{1'b1}}, 1'b0);
    bist_cycle(1'b1, select, 10, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 10, 6), {64{1'b1}}, 1'b0);
    bist_cycle(1'b1, select, 11, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 11, 6), {64{1'b1}}, 1'b0);
    bist_cycle(1'b1, select, 12, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 12, 6), {64{1'b1}}, 1'b0);
    bist_cycle(1'b1, select, 13, 1'b1, 1'b1, 1'b0, bist_pattern(memory, 13, 6), {64{1'b1}}, 1'b1);
    bist_idle(1'b1, 2);

    for (int address = 0; address < 16; address++)
      bist_cycle(1'b1, select, address, 1'b1, 1'b0, 1'b1, '0, '0, 1'b1);
    bist_idle(1'b1, 6);
  endtask

  task automatic test_bist();
    frame_expect_t aborted;
    logic [31:0] status;
    logic [31:0] offered;
    int waited;
    int reads_before;

    load_case("drift");
    apply_regs();
    lossy = 1'b0;

    // packet 0 stalls with word 11 on offer
    aborted.kind = ExpectAbort;
    aborted.index = 0;
    aborted.packet = 8'd0;
    aborted.header = '0;
    aborted.length = 12;
    aborted.cut_ok = 1'b0;
    expected_frames.push_back(aborted);
    ready_stop_at = words_taken + 11;
    play_stim();
    waited = 0;
    while (words_taken < ready_stop_at && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (words_taken < ready_stop_at)
      fail("the first drift frame never started");
    offered = frame_file[frame_start[0] + 11][31:0];

    // packet 1 finishes and its frame waits
    play_stim();
    wait_idle("second drift packet");
    reg_read(RegStatus, status);
    if (status[4:3] !== 2'b11)
      fail($sformatf("STATUS %08h: both result slots should hold a frame", status));

    // packet 2 is collecting when bist_en rises
    start_stim();
    wait_stim_line(stim_first_packet + 20 * 128);
    reg_read(RegStatus, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %08h: the third packet should be in progress", status));
    @(negedge clk);
    bist_en = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if (readout_valid !== 1'b1 || readout_data !== offered)
        fail($sformatf("offered word %08h (valid %b) did not stay at %08h after bist_en rose",
                       readout_data, readout_valid, offered));
    end
    ready_stop_at = -1;
    ready_mode = ReadyHigh;
    wait_frames(200);
    forbid_valid = 1'b1;
    reg_read(RegStatus, status);
    if (status[4:0] !== 5'b00100)
      fail($sformatf("STATUS %08h in BIST: expected only bit 2 of bits 4 to 0", status));

    // every SRAM and port
    bist_idle(1'b1, 4);
    bist_sweep();
    wait (!stim_busy);
    for (int select = 0; select <= 5; select++)
      bist_enable_window(3'(select));

    // leave BIST, then a new packet
    bist_last_valid = 1'b0;
    bist_idle(1'b0, 8);
    reg_read(RegStatus, status);
    if (status[2] !== 1'b0)
      fail($sformatf("STATUS %08h after BIST", status));
    forbid_valid = 1'b0;
    reg_write(RegCounts, 32'hFFFF_FFFF);
    apply_regs();
    expect_case_frames(3);
    play_stim();
    wait_frames(20000);
    expect_quiet(200);
    check_counts(0, "COUNTS after BIST");
    check_packet_number(4, "after BIST");

    // A fifth packet, with bist_en rising five reads into the integrity pass of its fourth segment
    // (word 5 of place 3 in u_segment_mem[0]). BIST then writes that place at once, and no frame
    // follows.
    reads_before = sram_rules::segment_reads;
    start_stim();
    wait (sram_rules::segment_reads >= reads_before + 3 * 32 + 5);
    forbid_valid = 1'b1;
    bist_last_valid = 1'b0;
    for (int word = 0; word < 24; word++)
      bist_cycle(1'b1, 3'd0, 96 + word, 1'b1, 1'b1, 1'b0, bist_pattern(0, 96 + word, 7), {64{1'b1}}, word >= 3);
    bist_idle(1'b1, 2);
    for (int word = 3; word < 24; word++)
      bist_cycle(1'b1, 3'd0, 96 + word, 1'b1, 1'b0, 1'b1, '0, '0, 1'b1);
    bist_idle(1'b1, 6);
    reg_read(RegStatus, status);
    if (status[4:0] !== 5'b00100 || status[15:8] !== 8'd5)
      fail($sformatf("STATUS %08h after bist_en rose in the integrity pass", status));
    wait (!stim_busy);
    bist_last_valid = 1'b0;
    bist_idle(1'b0, 8);
    reg_read(RegStatus, status);
    if (status[4:0] !== 5'b00000)
      fail($sformatf("STATUS %08h after the integrity pass was stopped by BIST", status));
    forbid_valid = 1'b0;
    expect_quiet(200);
  endtask

  // readout backpressure
  task automatic test_backpressure();
    logic [31:0] status;
    int lost_before;
    int packets;
    int waited;

    // Three packets against two slots with readout_ready low: at least one result is lost.
    load_case("workload");
    apply_regs();
    lossy = 1'b1;
    frames_lost = 0;
    expect_case_frames(0);
    ready_mode = ReadyLow;
    play_stim();
    wait_idle("workload with readout_ready low");
    reg_read(RegStatus, status);
    if (status[4:3] !== 2'b11)
      fail($sformatf("STATUS %08h: both result slots should hold a frame", status));
    ready_mode = ReadyStretches;
    wait_frames(60000);
    expect_quiet(300);
    if (frames_lost < 1)
      fail("no result was lost with three packets against two slots");
    $display("backpressure: workload lost %0d of %0d frames", frames_lost, frame_total);
    check_counts(32'(frames_lost), "COUNTS after the stalled workload");
    reg_write(RegCounts, 32'hFFFF_FFFF);

    // short packets with readout_ready in random stretches
    lost_before = frames_lost;
    load_case("edges");
    apply_regs();
    expect_case_frames(3);
    ready_mode = ReadyStretches;
    play_stim();
    wait_frames(60000);
    expect_quiet(300);
    $display("backpressure: edges lost %0d of %0d frames", frames_lost - lost_before, frame_total);
    check_counts(32'(frames_lost - lost_before), "COUNTS after edges with backpressure");
    packets = 3 + stim_packet_syncs;

    // A frame stalled in slot 1 is never claimed: with slot 0 ready, a fourth packet replaces
    // slot 0 and the stalled frame goes on unharmed.
    load_case("drift");
    reg_write(RegCounts, 32'hFFFF_FFFF);
    apply_regs();
    lost_before = frames_lost;
    for (int p = 0; p < 4; p++)
      expect_case_frames(packets + p);
    ready_mode = ReadyLow;
    play_stim();
    wait_idle("first drift packet");
    play_stim();
    wait_idle("second drift packet");
    ready_stop_at = words_taken + frame_size[0] + 10;
    ready_mode = ReadyHigh;
    waited = 0;
    while (words_taken < ready_stop_at && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (words_taken < ready_stop_at)
      fail("the first two drift frames did not stream");
    play_stim();
    wait_idle("third drift packet");
    reg_read(RegStatus, status);
    if (status[4:3] !== 2'b11)
      fail($sformatf("STATUS %08h: slot 1 streaming and slot 0 ready expected", status));
    play_stim();
    wait_idle("fourth drift packet");
    ready_stop_at = -1;
    wait_frames(20000);
    expect_quiet(300);
    if (frames_lost - lost_before != 1)
      fail($sformatf("%0d drift frames lost, expected exactly the third", frames_lost - lost_before));
    reg_expect(RegCounts, 4 * counts_file[0] + 32'h0001_0000, "COUNTS after the frame stalled in slot 1");
    check_packet_number(packets + 4, "after the frame stalled in slot 1");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    sram_rules::start(test_name);
    start_bench();

    case (test_name)
      "workload": test_workload();
      "drift": test_drift();
      "edges": test_edges();
      "reset_compute": test_reset_compute();
      "reset_register": test_reset_register();
      "registers": test_registers();
      "bist": test_bist();
      "backpressure": test_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    if (rx_frame.size() != 0)
      fail($sformatf("a frame of %0d words never ended with readout_last", rx_frame.size()));
    if (expected_frames.size() != 0)
      fail($sformatf("%0d expected frames were never checked", expected_frames.size()));
    for (int port = 0; port < sram_rules::Ports; port++) begin
      int read_total;
      int write_total;
      read_total = 0;
      write_total = 0;
      foreach (sram_rules::reads[port][address]) begin
        read_total += sram_rules::reads[port][address];
        write_total += sram_rules::writes[port][address];
      end
      $display("%s: %0d reads, %0d writes, %0d BIST accesses", sram_rules::port_name(port), read_total, write_total,
               sram_rules::bist_accesses[port]);
    end
    $display("SRAM counts held: %0d segment updates, %0d integrity passes, %0d frames", updates_counted, passes_counted,
             frames_counted);
    sram_rules::report();
    if (errors == 0 && sram_rules::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, %0d at the SRAM pins", test_name, errors, sram_rules::errors);
    $finish;
  end

endmodule
