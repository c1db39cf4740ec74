  // Readout tests around bist_en, on the release bench's tasks and checks

  localparam int ReadoutLags = 2 * sram_rules::Pairs;
  localparam int ReadoutSeeds = 5;
  localparam int ReadoutStall = 20;
  localparam int ReadoutMiddle = 30;
  localparam int OverrunHeld = 54;
  localparam int Whole = -2;
  localparam int AnyLength = -1;

  int readout_segments = 2;
  logic [31:0] reference_words [ReadoutSeeds][LongestFrame];
  int reference_length [ReadoutSeeds];
  int last_word_cycles [$];
  int bist_rise_cycle = -1;
  bit bist_en_seen = 1'b0;

  // cycles at the pins
  always @(posedge clk) begin
    if (readout_valid && readout_ready && readout_last)
      last_word_cycles.push_back(clk_cycle);
    if (bist_en && !bist_en_seen)
      bist_rise_cycle = clk_cycle;
    bist_en_seen = bist_en;
  end

  // packets of our own
  function automatic logic [31:0] readout_hash(input int seed, input int cycle, input int part);
    logic [31:0] value;
    value = 32'(seed + 1) * 32'h9E37_79B9 ^ 32'(cycle) * 32'h85EB_CA6B ^ 32'(part + 1) * 32'hC2B2_AE35;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    return value ^ (value >> 15);
  endfunction

  // One packet of readout_segments segments of hashed samples and polarities, with the packet
  // sync and the first segment sync in its first cycle and a pulse in every second cycle.
  task automatic play_seeded_packet(input int seed);
    logic [31:0] polarity;
    for (int c = 0; c < 128 * readout_segments; c++) begin
      @(negedge clk);
      polarity = readout_hash(seed, c, 2);
      west_packet_sync = (c == 0);
      west_segment_sync = (c % 128 == 0);
      west_pulse = (c % 2 == 0);
      west_polarity = polarity[0];
      sample_i = 24'(readout_hash(seed, c, 0));
      sample_q = 24'(readout_hash(seed, c, 1));
    end
    @(negedge clk);
    drive_quiet();
  endtask

  task automatic play_finished_packet(input int seed, input string what);
    play_seeded_packet(seed);
    wait_idle(what);
  endtask

  function automatic logic [31:0] reference_header(input int number, input int segments);
    return {8'(number), 1'b0, 7'(segments), 1'b0, 7'(segments), 8'h80};
  endfunction

  // A compute reset between runs, so that each starts from packet 0 with COUNTS at 0.
  task automatic readout_restart(input int segments, input string what);
    case_name = what;
    ready_stop_at = -1;
    ready_mode = ReadyHigh;
    lossy = 1'b0;
    frame_reads_unchecked = 1'b0;
    repeat (4) @(negedge clk);
    compute_reset(10 * clk_period, 1'b1);
    readout_segments = segments;
    reg_write(RegSegments, 32'(segments));
    reg_write(RegControl, 32'h1);
    rx_headers.delete();
    frames_lost = 0;
  endtask

  // Reference frames, with readout_ready high and no BIST. Seed 0 is played again at the end, to
  // show that a frame depends on its own packet alone.
  task automatic record_references(input int segments);
    int length;
    bit same;

    readout_restart(segments, "reference packets");
    length = 1 + ReadoutLags + segments;
    for (int play = 0; play <= ReadoutSeeds; play++) begin
      expect_header_only(reference_header(play, segments), length, 1'b0);
      play_seeded_packet(play % ReadoutSeeds);
      wait_frames(3000);
      if (errors != 0) begin
        $display("BENCH FAIL %s: the reference packets failed, so no run can be judged", test_name);
        $finish;
      end
      if (play < ReadoutSeeds) begin
        reference_length[play] = length;
        for (int w = 0; w < length; w++)
          reference_words[play][w] = rx_last_frame[w];
      end else
        for (int w = 1; w < length; w++)
          if (rx_last_frame[w] !== reference_words[0][w]) begin
            fail($sformatf("seed 0 played again: word %0d is %08h, first play %08h", w, rx_last_frame[w],
                           reference_words[0][w]));
            break;
          end
    end

    // A mixed frame only shows if the packets differ in their taps.
    for (int first = 0; first < ReadoutSeeds; first++)
      for (int second = first + 1; second < ReadoutSeeds; second++) begin
        same = 1'b1;
        for (int w = 1; w <= ReadoutLags; w++)
          same = same & (reference_words[first][w] === reference_words[second][w]);
        if (same)
          fail($sformatf("seeds %0d and %0d give the same taps", first, second));
      end
    expect_quiet(50);
    reg_expect(RegCounts, 32'h0, "COUNTS after the reference packets");
  endtask

  // The reference frame of a seed, sent as packet number. Words before is Whole for a whole
  // frame, or the count of words before the aborted frame word (AnyLength for any count).
  function automatic void expect_reference(input int seed, input int number, input bit overrun, input int words_before);
    frame_expect_t entry;
    logic [31:0] header;
    int length;

    length = reference_length[seed];
    entry.kind = (words_before == Whole) ? ExpectFile : ExpectAbort;
    entry.base = expected_words.size();
    entry.size = length;
    entry.packet = 8'(number);
    entry.header = '0;
    entry.length = (words_before == Whole) ? length : words_before;
    entry.cut_ok = 1'b0;
    header = reference_words[seed][0];
    header[31:24] = 8'(number);
    header[6] = overrun;
    expected_words.push_back({4'b0000, header});
    for (int w = 1; w < length; w++)
      expected_words.push_back({3'b000, w == length - 1, reference_words[seed][w]});
    expected_frames.push_back(entry);
  endfunction

  // Waits until a word is on offer with count words taken before it.
  task automatic wait_offered(input int count, input string what);
    for (int waited = 0; waited < 4000; waited++) begin
      @(negedge clk);
      if (words_taken == count && readout_valid === 1'b1)
        return;
      if (words_taken > count)
        break;
    end
    fail($sformatf("%s: %0d words taken, no word on offer after %0d", what, words_taken, count));
  endtask

  task automatic wait_checked(input int count);
    for (int waited = 0; waited < 4000 && frames_checked < count; waited++)
      @(negedge clk);
  endtask

  task automatic check_slots(input int frames, input string what);
    logic [31:0] status;
    reg_read(RegStatus, status);
    if (int'(status[3]) + int'(status[4]) != frames)
      fail($sformatf("%s: STATUS %08h, expected %0d result slots to hold a frame", what, status, frames));
  endtask

  // bist_en with a held word
  // Packet 0 streams until the receiver holds word held, and bist_en is 1 for four cycles with
  // no BIST request. Then behind packets run to the end. With stall set, the receiver takes the
  // old words and stops inside the next frame while two more packets finish.
  task automatic held_word_run(input int held, input int behind, input bit stall);
    string what;
    int length;
    int packets;
    int old_words;
    int checked;
    int survivor;

    what = $sformatf("word %0d held, %0d %s behind it%s", held, behind, sram_rules::pick(behind == 1, "packet", "packets"),
                     sram_rules::pick(stall, ", a stall in the next frame", ""));
    $display("run: %s", what);
    readout_restart(2, what);
    length = reference_length[0];
    old_words = (held == length - 1) ? 1 : 2;
    packets = stall ? behind + 3 : behind + 1;

    // frames as they must leave
    expect_reference(0, 0, 1'b0, (held == length - 1) ? Whole : held + 1);
    if (!stall)
      for (int p = 1; p <= behind; p++)
        expect_reference(p, p, 1'b0, Whole);
    else begin
      survivor = behind + 2;
      expect_reference(1, 1, 1'b0, Whole);
      expect_reference(survivor, survivor, 1'b1, Whole);
    end
    checked = frames_checked;

    // packet 0 up to the held word
    ready_stop_at = words_taken + held;
    play_seeded_packet(0);
    wait_offered(ready_stop_at, what);

    // The next frame can be fetched while the old word waits, so the bench's read counts of
    // the frames around it span two frames and are skipped.
    frame_reads_unchecked = 1'b1;
    @(negedge clk);
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
    bist_en = 1'b0;
    repeat (20) @(negedge clk);

    for (int p = 1; p <= behind; p++)
      play_finished_packet(p, what);
    check_slots(behind, what);

    if (stall) begin
      ready_stop_at = words_taken + old_words + ReadoutStall;
      wait_offered(ready_stop_at, what);
      play_finished_packet(behind + 1, what);
      play_finished_packet(behind + 2, what);
    end

    // A stop far ahead keeps readout_ready high but tells the monitor that frames have waited,
    // so it leaves out its integrity pass counts.
    ready_stop_at = 1 << 30;
    wait_checked(checked + 2);
    frame_reads_unchecked = 1'b0;
    wait_frames(4000);
    expect_quiet(100);
    if (rx_frame.size() != 0)
      fail($sformatf("%s: %0d words left without readout_last", what, rx_frame.size()));
    reg_expect(RegCounts, stall ? 32'(behind) << 16 : 32'h0, $sformatf("COUNTS, %s", what));
    check_packet_number(packets, what);
  endtask

  task automatic test_bist_held(input int held);
    record_references(2);
    for (int behind = 1; behind <= 2; behind++)
      for (int stall = 0; stall <= 1; stall++)
        held_word_run(held, behind, stall);
  endtask

  // Overrun bit across bist_en
  // S = 1. The receiver holds word 54 of packet A's frame while B and C finish, so C replaces B.
  // It then holds A's last word and takes it in cycle r, and bist_en rises in cycle r + offset
  // for six cycles. If C's header reached the port, it carries the overrun bit and D does not.
  // Otherwise D carries it. Lossy mode lets the monitor skip C when C never starts, and then
  // expects the bit in D.
  task automatic overrun_run(input int offset);
    string what;
    int first;
    bit sent;

    if (offset == 0)
      what = "bist_en in the cycle in which the last word moved";
    else
      what = $sformatf("bist_en %0d %s %s the last word moved", (offset < 0) ? -offset : offset,
                       sram_rules::pick(offset == 1 || offset == -1, "cycle", "cycles"),
                       sram_rules::pick(offset < 0, "before", "after"));
    readout_restart(1, what);
    lossy = 1'b1;
    expect_reference(0, 0, 1'b0, Whole);
    expect_reference(2, 2, 1'b1, AnyLength);
    expect_reference(3, 3, 1'b0, Whole);

    ready_stop_at = words_taken + OverrunHeld;
    play_seeded_packet(0);
    wait_offered(ready_stop_at, what);
    play_finished_packet(1, what);
    play_finished_packet(2, what);
    check_slots(2, what);
    ready_stop_at = ready_stop_at + reference_length[0] - 1 - OverrunHeld;
    wait_offered(ready_stop_at, what);
    if (readout_last !== 1'b1)
      fail($sformatf("%s: the held word %08h is not the last of its frame", what, readout_data));

    // Every change is made just after a rising edge, ahead of the ready pattern at the falling
    // edge, so that the word and bist_en meet the offset exactly.
    last_word_cycles.delete();
    first = (offset < 0) ? offset : 0;
    for (int step = first; step <= offset + 6; step++) begin
      @(posedge clk);
      #1;
      if (step == 0) begin
        ready_stop_at = 1 << 30;
        ready_mode = ReadyHigh;
      end
      if (step == offset)
        bist_en = 1'b1;
      if (step == offset + 6)
        bist_en = 1'b0;
    end
    if (last_word_cycles.size() == 0 || bist_rise_cycle - last_word_cycles[0] != offset)
      fail($sformatf("%s: bist_en rose in cycle %0d, the last word moved in cycle %0d", what, bist_rise_cycle,
                     (last_word_cycles.size() == 0) ? -1 : last_word_cycles[0]));

    // C may have been read in part before BIST discarded it, and nothing is read from here
    // until D, so D's read counts start here.
    repeat (20) @(negedge clk);
    expect_quiet(20);
    sram_rules::mark(sram_rules::FrameMark);
    play_seeded_packet(3);
    wait_frames(3000);
    expect_quiet(100);
    sent = (frames_lost == 0);
    $display("%s: C's header %s", what, sram_rules::pick(sent, "was sent, D without the overrun bit",
                                                            "never reached the port, D with the overrun bit"));
    if (sent && offset <= 0)
      fail($sformatf("%s: C's frame started although bist_en rose while A's frame was on offer", what));
    reg_expect(RegCounts, 32'h0001_0000, $sformatf("COUNTS, %s", what));
    check_packet_number(4, what);
    lossy = 1'b0;
  endtask

  task automatic test_bist_overrun_sweep();
    record_references(1);
    for (int offset = -3; offset <= 6; offset++)
      overrun_run(offset);
  endtask
