--- a/tb/sts_che_tb.sv
+++ b/tb/sts_che_tb.sv
@@ -10,7 +10,8 @@
   localparam int AccessLimit = 4000;
   localparam int LongestFrame = 1 + 64 + 64;
   localparam real WatchdogNs = 1.2e6;
-  localparam logic [31:0] IdValue = 32'h4348_4501;
+  localparam string CaseDir = "build/eco1_src/tests/cases/";
+  localparam logic [31:0] IdValue = 32'h4348_4502;
 
   // register indices
   localparam logic [7:0] RegId = 8'h00;
@@ -145,6 +146,8 @@
   logic [35:0] frame_file [FrameDepth];
   logic [39:0] regs_file [RegDepth];
   logic [31:0] counts_file [1];
+  logic [63:0] ready_file [8];
+  int ready_windows = 0;
   string case_name;
   int stim_length = 0;
   int regs_length = 0;
@@ -169,7 +172,7 @@
     int start;
     bit ended;
 
-    base = {"tests/cases/", name};
+    base = {CaseDir, name};
     case_name = name;
     if (!file_exists({base, ".stim"}) || !file_exists({base, ".regs"}) ||
         !file_exists({base, ".frames"}) || !file_exists({base, ".counts"})) begin
@@ -242,6 +245,16 @@
     counts_file[0] = '0;
     $readmemh({base, ".counts"}, counts_file);
 
+    // optional stalls of readout_ready, by stimulus line
+    ready_windows = 0;
+    foreach (ready_file[i])
+      ready_file[i] = '1;
+    if (file_exists({base, ".ready"})) begin
+      $readmemh({base, ".ready"}, ready_file);
+      while (ready_windows < 8 && ready_file[ready_windows] != {64{1'b1}})
+        ready_windows++;
+    end
+
     $display("case %s: %0d cycles, %0d packet syncs, %0d register writes, %0d frames",
              name, stim_length, stim_packet_syncs, regs_length, frame_total);
   endtask
@@ -289,14 +302,18 @@
   endtask
 
   task automatic play_stim_until(input int end_line);
+    play_stim_range(0, end_line);
+  endtask
+
+  task automatic play_stim_range(input int first_line, input int end_line);
     stim_busy = 1'b1;
-    for (int t = 0; t < end_line; t++) begin
+    for (int t = first_line; t < end_line; t++) begin
       @(negedge clk);
       {west_packet_sync, west_segment_sync, west_pulse, west_polarity} = stim[t][51:48];
       sample_q = stim[t][47:24];
       sample_i = stim[t][23:0];
       stim_line = t;
-      if (t == 0) begin
+      if (t == first_line) begin
         stim_start_cycle = sram_rules::cycle;
         stim_plays++;
       end
@@ -335,7 +352,8 @@
 
   typedef struct packed {
     expect_kind_t kind;
-    int index;
+    int base;
+    int size;
     logic [7:0] packet;
     logic [31:0] header;
     int length;
@@ -343,6 +361,7 @@
   } frame_expect_t;
 
   frame_expect_t expected_frames [$];
+  logic [35:0] expected_words [$];
   bit lossy = 1'b0;
   bit forbid_valid = 1'b0;
   int frames_checked = 0;
@@ -352,28 +371,46 @@
   int words_taken = 0;
   logic [31:0] rx_frame [$];
   logic [31:0] rx_headers [$];
+  logic [31:0] rx_last_frame [$];
 
-  function automatic logic [31:0] file_header(input int index, input logic [7:0] packet);
-    return {packet, frame_file[frame_start[index]][23:0]};
+  function automatic logic [31:0] file_header(input int base, input logic [7:0] packet);
+    return {packet, expected_words[base][23:0]};
+  endfunction
+
+  // The words of a case's frame are copied at once, so that the next case can be loaded before
+  // the frame arrives.
+  function automatic frame_expect_t case_frame(input int index, input int packet_offset);
+    frame_expect_t entry;
+    entry.kind = ExpectFile;
+    entry.base = expected_words.size();
+    entry.size = frame_size[index];
+    entry.packet = frame_file[frame_start[index]][31:24] + 8'(packet_offset);
+    entry.header = '0;
+    entry.length = frame_size[index];
+    entry.cut_ok = frame_cut[index];
+    for (int w = 0; w < frame_size[index]; w++)
+      expected_words.push_back(frame_file[frame_start[index] + w]);
+    return entry;
   endfunction
 
   function automatic void expect_case_frames(input int packet_offset);
+    for (int f = 0; f < frame_total; f++)
+      expected_frames.push_back(case_frame(f, packet_offset));
+  endfunction
+
+  function automatic void expect_case_abort(input int index, input int sent_as, input int words_before);
     frame_expect_t entry;
-    for (int f = 0; f < frame_total; f++) begin
-      entry.kind = ExpectFile;
-      entry.index = f;
-      entry.packet = frame_file[frame_start[f]][31:24] + 8'(packet_offset);
-      entry.header = '0;
-      entry.length = frame_size[f];
-      entry.cut_ok = frame_cut[f];
-      expected_frames.push_back(entry);
-    end
+    entry = case_frame(index, sent_as - int'(frame_file[frame_start[index]][31:24]));
+    entry.kind = ExpectAbort;
+    entry.length = words_before;
+    expected_frames.push_back(entry);
   endfunction
 
   function automatic void expect_header_only(input logic [31:0] header, input int length, input bit zero_payload);
     frame_expect_t entry;
     entry.kind = zero_payload ? ExpectZero : ExpectHeader;
-    entry.index = 0;
+    entry.base = 0;
+    entry.size = 0;
     entry.packet = header[31:24];
     entry.header = header;
     entry.length = length;
@@ -397,14 +434,14 @@
 
     case (entry.kind)
       ExpectAbort: begin
-        base = frame_start[entry.index];
+        base = entry.base;
         if (rx_frame[size - 1] !== {entry.packet, 24'h00_0020})
           fail($sformatf("%s: last word %08h, expected the aborted frame word %08h",
                          what, rx_frame[size - 1], {entry.packet, 24'h00_0020}));
         if (entry.length >= 0 && size - 1 != entry.length)
           fail($sformatf("%s: %0d words before the aborted frame word, expected %0d", what, size - 1, entry.length));
-        for (int w = 0; w < size - 1 && w < frame_size[entry.index]; w++) begin
-          want = (w == 0) ? file_header(entry.index, entry.packet) : frame_file[base + w][31:0];
+        for (int w = 0; w < size - 1 && w < entry.size; w++) begin
+          want = (w == 0) ? file_header(base, entry.packet) : expected_words[base + w][31:0];
           if (rx_frame[w] !== want) begin
             fail($sformatf("%s: word %0d is %08h, expected %08h", what, w, rx_frame[w], want));
             break;
@@ -429,9 +466,9 @@
       end
 
       default: begin
-        base = frame_start[entry.index];
-        full = frame_size[entry.index];
-        want = file_header(entry.index, entry.packet);
+        base = entry.base;
+        full = entry.size;
+        want = file_header(base, entry.packet);
         if (lossy)
           want[6] = overrun;
         lags = full - 1 - int'(want[14:8]);
@@ -455,14 +492,34 @@
           return;
         end
         for (int w = 1; w < count; w++)
-          if (rx_frame[w] !== frame_file[base + w][31:0]) begin
-            fail($sformatf("%s: word %0d is %08h, expected %08h", what, w, rx_frame[w], frame_file[base + w][31:0]));
+          if (rx_frame[w] !== expected_words[base + w][31:0]) begin
+            fail($sformatf("%s: word %0d is %08h, expected %08h", what, w, rx_frame[w], expected_words[base + w][31:0]));
             break;
           end
       end
     endcase
   endfunction
 
+  // Every tap of a frame was last written by pass 2 of its packet's last segment. A tap at full
+  // scale therefore needs bit 4 in the header, whatever the vectors say.
+  int full_scale_frames = 0;
+
+  function automatic void check_full_scale_taps();
+    logic [15:0] part;
+    if (rx_frame.size() < 1 + sram_rules::Pairs * 2 || rx_frame[0][5])
+      return;
+    if (rx_frame[0][4])
+      full_scale_frames++;
+    for (int index = 0; index < 4 * sram_rules::Pairs; index++) begin
+      part = rx_frame[1 + index / 2][16 * (index % 2) +: 16];
+      if ((part == 16'h7FFF || part == 16'h8000) && !rx_frame[0][4]) begin
+        fail($sformatf("frame of packet %0d: tap %0d is %04h but header %08h has bit 4 at 0",
+                       rx_frame[0][31:24], index / 2, part, rx_frame[0]));
+        return;
+      end
+    end
+  endfunction
+
   function automatic void take_frame();
     frame_expect_t entry;
     int skipped;
@@ -492,6 +549,9 @@
     $display("frame of packet %0d: %0d words, header %08h, %0d lost before it",
              packet, rx_frame.size(), rx_frame[0], skipped);
     check_frame(entry, skipped != 0);
+    rx_last_frame = rx_frame;
+    if (entry.kind != ExpectAbort)
+      check_full_scale_taps();
     frames_checked++;
     check_frame_accesses(entry.kind == ExpectAbort, rx_frame[0]);
   endfunction
@@ -551,7 +611,8 @@
     ReadyHigh,
     ReadyLow,
     ReadyRandom,
-    ReadyStretches
+    ReadyStretches,
+    ReadyCase
   } ready_mode_t;
 
   ready_mode_t ready_mode = ReadyHigh;
@@ -564,6 +625,12 @@
       ReadyHigh: readout_ready = 1'b1;
       ReadyLow: readout_ready = 1'b0;
       ReadyRandom: readout_ready = 1'($urandom_range(1, 0));
+      ReadyCase: begin
+        readout_ready = 1'b1;
+        for (int i = 0; i < ready_windows; i++)
+          if (stim_busy && stim_line >= int'(ready_file[i][63:32]) && stim_line < int'(ready_file[i][31:0]))
+            readout_ready = 1'b0;
+      end
       default: begin
         if (stretch_left == 0) begin
           stretch_kind = $urandom_range(2, 0);
@@ -1173,6 +1240,7 @@
       fail($sformatf("CONTROL reads %08h in the first access after the compute reset, expected 0", value));
     reg_expect(RegSegments, 32'd64, "SEGMENTS after the compute reset");
     reg_expect(RegStatus, 32'h0, "STATUS after the compute reset");
+    reg_expect(RegId, IdValue, "ID after the compute reset");
     wait (!stim_busy);
     expect_quiet(200);
 
@@ -1620,7 +1688,6 @@
   endtask
 
   task automatic test_bist();
-    frame_expect_t aborted;
     logic [31:0] status;
     logic [31:0] offered;
     int waited;
@@ -1631,13 +1698,7 @@
     lossy = 1'b0;
 
     // packet 0 stalls with word 11 on offer
-    aborted.kind = ExpectAbort;
-    aborted.index = 0;
-    aborted.packet = 8'd0;
-    aborted.header = '0;
-    aborted.length = 12;
-    aborted.cut_ok = 1'b0;
-    expected_frames.push_back(aborted);
+    expect_case_abort(0, 0, 12);
     ready_stop_at = words_taken + 11;
     play_stim();
     waited = 0;
@@ -1807,6 +1868,584 @@
     check_packet_number(packets + 4, "after the frame stalled in slot 1");
   endtask
 
+  // full-scale bit
+  // Packets of the loaded case are found by their packet syncs. A packet's lines run from two
+  // lines before its packet sync to two lines before the next one.
+  function automatic int packet_line(input int packet);
+    int found;
+    found = 0;
+    for (int line = 0; line < stim_length; line++)
+      if (stim[line][51]) begin
+        if (found == packet)
+          return line;
+        found++;
+      end
+    fail($sformatf("case %s has no packet %0d", case_name, packet));
+    return stim_length;
+  endfunction
+
+  function automatic int packet_end(input int packet);
+    return (packet + 1 < stim_packet_syncs) ? packet_line(packet + 1) - 2 : stim_length;
+  endfunction
+
+  function automatic int segment_line(input int packet, input int segment);
+    int found;
+    found = 0;
+    for (int line = packet_line(packet); line < stim_length; line++)
+      if (stim[line][50]) begin
+        if (found == segment)
+          return line;
+        found++;
+      end
+    fail($sformatf("case %s has no segment %0d in packet %0d", case_name, segment, packet));
+    return stim_length;
+  endfunction
+
+  function automatic int frame_of(input int packet);
+    for (int f = 0; f < frame_total; f++)
+      if (frame_file[frame_start[f]][31:24] == 8'(packet))
+        return f;
+    fail($sformatf("case %s has no frame of packet %0d", case_name, packet));
+    return 0;
+  endfunction
+
+  function automatic bit case_flag(input int packet);
+    return frame_file[frame_start[frame_of(packet)]][4];
+  endfunction
+
+  // The frame of a packet of the loaded case, sent under another packet number
+  function automatic void expect_packet(input int packet, input int sent_as, input bit cut_ok);
+    frame_expect_t entry;
+    entry = case_frame(frame_of(packet), sent_as - packet);
+    entry.cut_ok = entry.cut_ok | cut_ok;
+    expected_frames.push_back(entry);
+  endfunction
+
+  task automatic play_packet(input int packet);
+    play_stim_range(packet_line(packet) - 2, packet_end(packet));
+  endtask
+
+  task automatic start_packet(input int packet);
+    stim_busy = 1'b1;
+    stim_line = -1;
+    fork
+      play_packet(packet);
+    join_none
+  endtask
+
+  // Bit 4 of the frames received since rx_headers was cleared, the first frame in bit 0
+  task automatic expect_flags(input int count, input logic [15:0] flags, input string what);
+    if (rx_headers.size() != count) begin
+      fail($sformatf("%s: %0d frames, expected %0d", what, rx_headers.size(), count));
+      return;
+    end
+    for (int i = 0; i < count; i++)
+      if (rx_headers[i][4] !== flags[i])
+        fail($sformatf("%s: frame %0d has header %08h, expected bit 4 at %0d", what, i, rx_headers[i], flags[i]));
+  endtask
+
+  // The packets of case full_scale, each named by its main hit in the format of the case's .hits
+  // file (packet, segment, tap, part, kind, value), with the bit that its frame must carry. Kinds
+  // are 1 clipped, 2 exact without clipping, 3 largest of a packet below full scale and 4 a first
+  // segment at its largest.
+  localparam int BoundaryPackets = 11;
+  localparam logic [47:0] BoundaryHit [BoundaryPackets] = '{
+    48'h00_13_00_0_1_7FFF,  // tap 0 in-phase clipped to 7FFF by one LSB in the last segment
+    48'h01_13_3F_1_1_8000,  // tap 63 quadrature clipped to 8000 by one LSB in the last segment
+    48'h02_13_1E_1_1_7FFF,  // tap 30 quadrature clipped to 7FFF in the last segment
+    48'h03_13_21_0_1_8000,  // tap 33 in-phase clipped to 8000 in the last segment
+    48'h04_12_3F_0_1_7FFF,  // tap 63 in-phase clipped to 7FFF in segment 18, below it at the end
+    48'h05_12_00_1_1_8000,  // tap 0 quadrature clipped to 8000 in segment 18, above it at the end
+    48'h06_13_11_0_2_7FFF,  // tap 17 in-phase written at exactly 7FFF in the last segment
+    48'h07_12_2E_1_2_8000,  // tap 46 quadrature at exactly 8000 in segment 18, above it at the end
+    48'h08_13_00_0_3_7FFE,  // taps 0 and 63 end at 7FFE and 8001 in both parts
+    48'h09_00_00_0_4_07FB,  // first segment with every lag sum at 2047
+    48'h0A_00_00_0_4_F804   // first segment with every lag sum at -2048
+  };
+  localparam logic [BoundaryPackets-1:0] BoundaryFlags = 11'b000_1111_1111;
+
+  task automatic test_full_scale();
+    logic [47:0] hits [64];
+    int hit_total;
+    int packet;
+    int segment;
+    int tap;
+    int kind;
+    bit found;
+    logic [15:0] part;
+
+    load_case("full_scale");
+    if (stim_packet_syncs != BoundaryPackets || frame_total != BoundaryPackets)
+      fail($sformatf("case full_scale has %0d packets and %0d frames, expected %0d of each", stim_packet_syncs,
+                     frame_total, BoundaryPackets));
+
+    // The named hits are in the case's list, and every hit in it agrees with the names.
+    foreach (hits[i])
+      hits[i] = '1;
+    if (!file_exists({CaseDir, "full_scale.hits"}))
+      fail("case full_scale has no .hits file");
+    else
+      $readmemh({CaseDir, "full_scale.hits"}, hits);
+    hit_total = 0;
+    while (hit_total < 64 && hits[hit_total] != {48{1'b1}})
+      hit_total++;
+    for (int p = 0; p < BoundaryPackets; p++) begin
+      found = 1'b0;
+      for (int i = 0; i < hit_total; i++)
+        found = found | (hits[i] == BoundaryHit[p]);
+      if (!found)
+        fail($sformatf("case full_scale does not list the hit %012h of packet %0d", BoundaryHit[p], p));
+      if (case_flag(p) !== BoundaryFlags[p])
+        fail($sformatf("case full_scale: packet %0d frame header %08h, expected bit 4 at %0d", p,
+                       frame_file[frame_start[frame_of(p)]][31:0], BoundaryFlags[p]));
+    end
+    for (int i = 0; i < hit_total; i++) begin
+      packet = int'(hits[i][47:40]);
+      segment = int'(hits[i][39:32]);
+      tap = int'(hits[i][31:24]);
+      kind = int'(hits[i][19:16]);
+      if (packet >= BoundaryPackets || BoundaryFlags[packet] != (kind == 1 || kind == 2 || kind == 5))
+        fail($sformatf("case full_scale lists hit %012h, which its packet's name does not allow", hits[i]));
+      else if (segment == int'(frame_file[frame_start[frame_of(packet)]][22:16]) - 1) begin
+        part = frame_file[frame_start[frame_of(packet)] + 1 + tap][16 * int'(hits[i][20]) +: 16];
+        if (part !== hits[i][15:0])
+          fail($sformatf("case full_scale lists hit %012h, but the frame has %04h there", hits[i], part));
+      end
+    end
+
+    rx_headers.delete();
+    run_case("full_scale", 60000);
+    expect_flags(BoundaryPackets, 16'(BoundaryFlags), "boundary packets");
+
+    // Integrity result words with a half at 8000 or 7FFF leave the bit at 0. No case has such a
+    // word, so the bench plays packets of S = 2 whose lag sums are flat over every lag, with
+    // rho held at 0 by thresholds above every key. The words are the reference model's.
+    reg_write(RegThresholdA, 32'hFFFF_FFFF);
+    reg_write(RegThresholdB, 32'h0000_FFFF);
+    reg_write(RegSegments, 32'd2);
+    for (int round = 0; round < 3; round++) begin
+      case (round)
+        0: play_flat_packet('{1000, 0, -2048, 0});
+        1: play_flat_packet('{1597, 1597, 1597, 1597});
+        default: play_flat_packet('{1611, 1582, 1611, 1582});
+      endcase
+      expect_header_only({8'(BoundaryPackets + round), 1'b0, 7'd2, 1'b0, 7'd2, 8'h80}, 67, 1'b0);
+      wait_frames(3000);
+      expect_quiet(100);
+      if (rx_last_frame.size() == 67)
+        for (int w = 1; w < 67; w++)
+          if (rx_last_frame[w] !== FlatWords[round][(w < 65) ? 0 : w - 64]) begin
+            fail($sformatf("flat packet %0d: word %0d is %08h, expected %08h", round, w, rx_last_frame[w],
+                           FlatWords[round][(w < 65) ? 0 : w - 64]));
+            break;
+          end
+    end
+    check_packet_number(BoundaryPackets + 3, "after the flat packets");
+  endtask
+
+  // taps, then the results of segments 0 and 1
+  localparam logic [31:0] FlatWords [3][3] = '{
+    '{32'h0000_FBEA, 32'h7292_8000, 32'h76BC_FFFE},
+    '{32'h0C74_0C74, 32'h8000_FFFA, 32'h8000_FFFA},
+    '{32'h0C56_0C90, 32'h7FFF_FFFC, 32'h7FFF_FFFC}
+  };
+
+  // One packet of two segments whose lag sums are sums[0] and sums[1] (in-phase and quadrature)
+  // on every lag in segment 0, and sums[2] and sums[3] in segment 1. Every slot carries a +1
+  // pulse, so every lag of a family adds the same 64 chips.
+  function automatic logic [5:0] flat_chip(input int sum, input int m);
+    int base;
+    base = sum >>> 6;
+    return 6'(base + ((m < sum - 64 * base) ? 1 : 0));
+  endfunction
+
+  task automatic play_flat_packet(input int sums [4]);
+    int chip;
+    int segment;
+    for (int c = 0; c < 16 + 2 * 128; c++) begin
+      @(negedge clk);
+      drive_quiet();
+      west_packet_sync = (c == 0);
+      west_segment_sync = (c == 16) || (c == 16 + 128);
+      west_pulse = (c % 2 == 0);
+      if (c >= 16) begin
+        segment = (c - 16) / 128;
+        for (int lane = 0; lane < 4; lane++) begin
+          chip = 4 * ((c - 16) % 128) + lane;
+          sample_i[6 * lane +: 6] = flat_chip(sums[2 * segment], chip / 8);
+          sample_q[6 * lane +: 6] = flat_chip(sums[2 * segment + 1], chip / 8);
+        end
+      end
+    end
+    @(negedge clk);
+    drive_quiet();
+  endtask
+
+  // Case full_scale_syncs: packet 0 clips in segment 18 and is dropped in segment 19, packet 1
+  // stays below full scale, packet 2 clips in its last segment and is stopped in its integrity
+  // pass by packet 3, which stays below full scale.
+  task automatic test_full_scale_syncs();
+    logic [31:0] counts;
+    logic [31:0] status;
+    logic [39:0] next_regs [RegDepth];
+    int next_regs_length;
+    int packets;
+    int reads_before;
+    int target;
+    int resume;
+
+    // the case as the model plays it
+    load_case("full_scale_syncs");
+    rx_headers.delete();
+    run_case("full_scale_syncs", 20000);
+    expect_flags(3, 16'b010, "case full_scale_syncs");
+    if (rx_headers.size() == 3 && rx_headers[1][7] !== 1'b0)
+      fail($sformatf("header %08h: the packet sync did not cut the integrity pass", rx_headers[1]));
+    packets = 4;
+
+    // The case drops packet 0 before pass 2 of segment 18 has written, so the drop is repeated
+    // 40 cycles into the update of segment 19, when the clipped tap has been written.
+    reg_write(RegCounts, 32'hFFFF_FFFF);
+    apply_regs();
+    play_stim_range(packet_line(0) - 2, packet_line(1) - 2);
+    resume = sram_rules::cycle + segment_line(0, 19) + 128 + 40 - packet_line(1);
+    reg_read(RegStatus, status);
+    if (status[1:0] !== 2'b01)
+      fail($sformatf("STATUS %08h: the clipped packet should still collect", status));
+    wait (sram_rules::cycle >= resume);
+    expect_packet(1, packets + 1, 1'b0);
+    rx_headers.delete();
+    play_packet(1);
+    wait_frames(20000);
+    expect_quiet(300);
+    expect_flags(1, 16'b0, "packet after a dropped clipped packet");
+    reg_expect(RegCounts, 32'h0100_0000, "COUNTS after the dropped clipped packet");
+    packets += 2;
+
+    // Packet syncs in the first and in the last segment of the integrity pass, after a clip in
+    // the last segment (packet 2) and in a middle one (packet 4 of case full_scale). Pass 2 of
+    // every segment has run by then, so the cut frame carries the bit whatever the number
+    // checked. The next packet's registers are written while the clipped packet collects, so
+    // that its packet sync can follow the start of the pass closely.
+    for (int round = 0; round < 4; round++) begin
+      load_case("full_scale_syncs");
+      next_regs = regs_file;
+      next_regs_length = regs_length;
+      if (round >= 2)
+        load_case("full_scale");
+      target = (round % 2 == 0) ? 0 : 19;
+      apply_regs();
+      expect_packet((round < 2) ? 2 : 4, packets, 1'b1);
+      reads_before = sram_rules::segment_reads;
+      stim_busy = 1'b1;
+      fork
+        play_stim_range(packet_line((round < 2) ? 2 : 4) - 2, segment_line((round < 2) ? 2 : 4, 19) + 128);
+      join_none
+      wait_stim_line(segment_line((round < 2) ? 2 : 4, 2));
+      for (int i = 0; i < next_regs_length; i++)
+        reg_write(next_regs[i][39:32], next_regs[i][31:0]);
+      wait_stim_line(segment_line((round < 2) ? 2 : 4, 19) + 1);
+      reg_read(RegCounts, counts);
+      wait (!stim_busy);
+
+      load_case("full_scale_syncs");
+      expect_packet(3, packets + 1, 1'b0);
+      rx_headers.delete();
+      wait (sram_rules::segment_reads >= reads_before + 32 * target + 1);
+      start_packet(3);
+      wait (!stim_busy);
+      wait_frames(20000);
+      expect_quiet(300);
+      if (rx_headers.size() != 2 || rx_headers[0][7] !== 1'b0 || rx_headers[0][14:8] != 7'(target))
+        fail($sformatf("round %0d: the packet sync did not stop the integrity pass after %0d segments", round, target));
+      expect_flags(2, 16'b01, "packet sync in the integrity pass of a clipped packet");
+      reg_expect(RegCounts, counts, "COUNTS after the stopped integrity pass");
+      packets += 2;
+    end
+    check_packet_number(packets, "after the stopped integrity passes");
+
+    // A compute reset while the clipped frame of packet 2 is on offer and packet 0 has clipped.
+    // Neither flag may come back. A packet sync that follows a few cycles later is ignored,
+    // because enable is 0, and the next packet after enabling starts from a clear bit.
+    load_case("full_scale_syncs");
+    apply_regs();
+    ready_mode = ReadyLow;
+    play_stim_range(packet_line(2) - 2, packet_line(3) - 2);
+    wait_idle("clipped packet before the compute reset");
+    if (readout_valid !== 1'b1 || readout_data[4] !== 1'b1)
+      fail($sformatf("the clipped frame is not on offer before the compute reset: valid %b, word %08h", readout_valid,
+                     readout_data));
+    play_stim_range(packet_line(0) - 2, packet_line(1) - 2);
+    repeat (segment_line(0, 19) + 120 - packet_line(1)) @(negedge clk);
+    compute_reset(10 * clk_period, 1'b1);
+    ready_mode = ReadyHigh;
+    repeat (6) @(negedge clk);
+    play_packet(1);
+    expect_quiet(300);
+    reg_expect(RegStatus, 32'h0, "STATUS after a packet sync that followed a compute reset");
+    reg_expect(RegCounts, 32'h0, "COUNTS after a packet sync that followed a compute reset");
+    reg_expect(RegId, IdValue, "ID after a compute reset in a clipped packet");
+    rx_headers.delete();
+    apply_regs();
+    expect_packet(1, 0, 1'b0);
+    expect_packet(2, 1, 1'b0);
+    play_packet(1);
+    play_stim_range(packet_line(2) - 2, packet_line(3) - 2);
+    wait_frames(20000);
+    expect_quiet(300);
+    expect_flags(2, 16'b10, "packets after a compute reset in a clipped packet");
+    check_packet_number(2, "after the compute reset in a clipped packet");
+  endtask
+
+  // Case full_scale_slots: packet 0 clips and streams into the first stall while packet 1, below
+  // full scale, waits in the other slot. Packet 2 streams into the second stall, packet 3 clips
+  // and waits, and packet 4, below full scale, replaces it.
+  task automatic test_full_scale_slots();
+    logic [31:0] status;
+    int packets;
+    int waited;
+
+    // the case as the model plays it, with readout_ready low in its stalls
+    load_case("full_scale_slots");
+    if (ready_windows != 2)
+      fail($sformatf("case full_scale_slots has %0d stalls, expected 2", ready_windows));
+    apply_regs();
+    expect_case_frames(0);
+    rx_headers.delete();
+    ready_mode = ReadyCase;
+    start_stim();
+    for (int i = 0; i < 2; i++) begin
+      wait_stim_line(int'(ready_file[i][31:0]) - 100);
+      reg_read(RegStatus, status);
+      if (status[4:3] !== 2'b11)
+        fail($sformatf("STATUS %08h: both result slots should hold a frame at the end of stall %0d", status, i));
+    end
+    wait (!stim_busy);
+    wait_frames(20000);
+    expect_quiet(300);
+    ready_mode = ReadyHigh;
+    expect_flags(4, 16'b0001, "case full_scale_slots");
+    if (rx_headers.size() == 4 && (rx_headers[3][31:24] !== 8'd4 || rx_headers[3][6] !== 1'b1))
+      fail($sformatf("header %08h: expected packet 4 with the overrun bit", rx_headers[3]));
+    check_counts(0, "COUNTS after case full_scale_slots");
+    check_packet_number(5, "after case full_scale_slots");
+    packets = 5;
+
+    // Frames wait in both slots while the next packet runs, and each keeps its own bit: one
+    // at 1 while the running packet has not clipped, and one at 0 while it has. The second
+    // running packet is held below its last segment by a larger S, so that it claims no slot
+    // while the frames wait. Lossy mode only skips the pass checks here.
+    lossy = 1'b1;
+    frames_lost = 0;
+    reg_write(RegCounts, 32'hFFFF_FFFF);
+    for (int round = 0; round < 2; round++) begin
+      load_case("full_scale_slots");
+      apply_regs();
+      rx_headers.delete();
+      ready_mode = ReadyLow;
+      expect_packet(2, packets, 1'b0);
+      play_packet(2);
+      expect_packet((round == 0) ? 0 : 1, packets + 1, 1'b0);
+      play_packet((round == 0) ? 0 : 1);
+      wait_idle("frame waiting behind a stalled one");
+      reg_read(RegStatus, status);
+      if (status[4:3] !== 2'b11)
+        fail($sformatf("STATUS %08h: both result slots should hold a frame", status));
+      if (round == 0) begin
+        expect_packet(1, packets + 2, 1'b0);
+        start_packet(1);
+        wait_stim_line(segment_line(1, 10));
+      end else begin
+        reg_write(RegSegments, 32'd30);
+        load_case("full_scale");
+        play_stim_range(packet_line(4) - 2, segment_line(4, 19) + 128);
+      end
+      ready_mode = ReadyHigh;
+      wait (!stim_busy);
+      wait_frames(20000);
+      expect_quiet(300);
+      expect_flags((round == 0) ? 3 : 2, (round == 0) ? 16'b010 : 16'b00, "frames read out while the next packet runs");
+      packets += 3;
+    end
+    if (frames_lost != 0)
+      fail($sformatf("%0d frames lost with two packets against two slots", frames_lost));
+
+    // The waiting frame below full scale is replaced by a clipped one, the reverse of the case.
+    // The packet sync of the first packet drops the packet held at S = 30.
+    load_case("full_scale_slots");
+    apply_regs();
+    rx_headers.delete();
+    ready_stop_at = words_taken + 5;
+    expect_packet(2, packets, 1'b0);
+    play_packet(2);
+    if (words_taken < ready_stop_at)
+      fail("the first frame did not start before the stall");
+    reg_expect(RegCounts, 32'h0100_0000, "COUNTS after the packet held at S = 30 was dropped");
+    reg_write(RegCounts, 32'hFFFF_FFFF);
+    expect_packet(1, packets + 1, 1'b0);
+    play_packet(1);
+    wait_idle("waiting packet");
+    expect_packet(0, packets + 2, 1'b0);
+    play_packet(0);
+    wait_idle("replacing packet");
+    ready_stop_at = -1;
+    wait_frames(20000);
+    expect_quiet(300);
+    if (frames_lost != 1)
+      fail($sformatf("%0d frames lost, expected exactly the waiting one", frames_lost));
+    expect_flags(2, 16'b10, "clipped frame that replaced a waiting one");
+    if (rx_headers.size() == 2 && (rx_headers[1][31:24] !== 8'(packets + 2) || rx_headers[1][6] !== 1'b1))
+      fail($sformatf("header %08h: expected the replacing packet %0d with the overrun bit", rx_headers[1], packets + 2));
+    reg_expect(RegCounts, 32'h0001_0000, "COUNTS after the replaced frame");
+    reg_write(RegCounts, 32'hFFFF_FFFF);
+    lossy = 1'b0;
+    packets += 3;
+
+    // bist_en with a frame below full scale on offer, a clipped frame waiting behind it and a
+    // packet running past its clip at S = 30. The frame on offer ends with the aborted frame
+    // word, the waiting frame is discarded unseen, and the next packet starts from a clear bit.
+    load_case("full_scale_slots");
+    apply_regs();
+    ready_mode = ReadyLow;
+    rx_headers.delete();
+    expect_case_abort(frame_of(2), packets, 1);
+    play_packet(2);
+    play_packet(0);
+    wait_idle("clipped packet waiting before BIST");
+    reg_write(RegSegments, 32'd30);
+    load_case("full_scale");
+    play_stim_range(packet_line(4) - 2, segment_line(4, 19) + 120);
+    bist_last_valid = 1'b0;
+    bist_idle(1'b1, 4);
+    ready_mode = ReadyHigh;
+    wait_frames(200);
+    forbid_valid = 1'b1;
+    bist_idle(1'b1, 16);
+    reg_read(RegStatus, status);
+    if (status[4:0] !== 5'b00100)
+      fail($sformatf("STATUS %08h with bist_en during a clipped packet", status));
+    bist_idle(1'b0, 8);
+    forbid_valid = 1'b0;
+    packets += 3;
+    reg_write(RegCounts, 32'hFFFF_FFFF);
+    load_case("full_scale_slots");
+    apply_regs();
+    expect_packet(1, packets, 1'b0);
+    play_packet(1);
+    wait_frames(20000);
+    expect_quiet(300);
+    expect_flags(2, 16'b00, "frame cut by bist_en and the packet after it");
+    reg_expect(RegCounts, 32'h0, "COUNTS after bist_en in a clipped packet");
+    packets++;
+
+    // bist_en while the frame of a clipped packet streams. The words before the aborted frame
+    // word carry the bit, and the aborted frame word never does.
+    expect_case_abort(frame_of(0), packets, 12);
+    ready_stop_at = words_taken + 11;
+    play_packet(0);
+    waited = 0;
+    while (words_taken < ready_stop_at && waited < 40000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (words_taken < ready_stop_at)
+      fail("the clipped frame never started");
+    bist_last_valid = 1'b0;
+    bist_idle(1'b1, 4);
+    ready_stop_at = -1;
+    wait_frames(200);
+    forbid_valid = 1'b1;
+    bist_idle(1'b1, 8);
+    bist_idle(1'b0, 8);
+    forbid_valid = 1'b0;
+    expect_quiet(100);
+    check_packet_number(packets + 1, "after the full-scale slot tests");
+  endtask
+
+  // Case full_scale_near: tap parts one bit away from full scale, which leave bit 4 at 0. A lane
+  // is a tap part with its bit offset and base value. Packet n drives every lane to its base
+  // value with bit 2n + offset inverted, and pass 2 writes that value in segments 18 and 19 of
+  // the packet's 20, into a copy of the combined CIR and into the result slot. Packet 7 drives
+  // the lanes of bit 14 only. No part of any segment is at 7FFF or 8000.
+  localparam int NearPackets = 8;
+  localparam int NearLanes = 16;
+  localparam int NearValues = 2 * 15 * 4;
+  localparam logic [31:0] NearLane [NearLanes] = '{
+    32'h00_0_0_7FFF, 32'h2A_0_1_7FFF, 32'h14_0_0_8000, 32'h3E_0_1_8000,  // in-phase of taps 0, 42, 20, 62
+    32'h19_0_0_7FFF, 32'h33_0_1_7FFF, 32'h0D_0_0_8000, 32'h3F_0_1_8000,  // in-phase of taps 25, 51, 13, 63
+    32'h20_1_0_8000, 32'h02_1_1_8000, 32'h34_1_0_7FFF, 32'h1E_1_1_7FFF,  // quadrature of taps 32, 2, 52, 30
+    32'h01_1_0_8000, 32'h23_1_1_8000, 32'h3D_1_0_7FFF, 32'h17_1_1_7FFF   // quadrature of taps 1, 35, 61, 23
+  };
+
+  task automatic test_full_scale_near();
+    logic [47:0] hits [256];
+    logic [47:0] entry;
+    logic [15:0] want;
+    logic [15:0] part;
+    int hit_total;
+    int named;
+    int flipped;
+    int base;
+    int last;
+    int tap;
+    bit quadrature;
+    bit found;
+
+    load_case("full_scale_near");
+    if (stim_packet_syncs != NearPackets || frame_total != NearPackets)
+      fail($sformatf("case full_scale_near has %0d packets and %0d frames, expected %0d of each", stim_packet_syncs,
+                     frame_total, NearPackets));
+    foreach (hits[i])
+      hits[i] = '1;
+    if (!file_exists({CaseDir, "full_scale_near.hits"}))
+      fail("case full_scale_near has no .hits file");
+    else
+      $readmemh({CaseDir, "full_scale_near.hits"}, hits);
+    hit_total = 0;
+    while (hit_total < 256 && hits[hit_total] != {48{1'b1}})
+      hit_total++;
+
+    // Every named value is in its packet's frame and listed for the last two segments, and the
+    // list holds nothing else.
+    named = 0;
+    for (int p = 0; p < NearPackets && p < frame_total; p++) begin
+      base = frame_start[frame_of(p)];
+      last = int'(frame_file[base][22:16]) - 1;
+      if (frame_file[base][4] !== 1'b0)
+        fail($sformatf("case full_scale_near: packet %0d frame header %08h, expected bit 4 at 0", p,
+                       frame_file[base][31:0]));
+      for (int lane = 0; lane < NearLanes; lane++) begin
+        flipped = 2 * p + int'(NearLane[lane][16]);
+        if (flipped > 14)
+          continue;
+        tap = int'(NearLane[lane][31:24]);
+        quadrature = NearLane[lane][20];
+        want = NearLane[lane][15:0] ^ (16'd1 << flipped);
+        part = frame_file[base + 1 + tap][16 * quadrature +: 16];
+        if (part !== want)
+          fail($sformatf("case full_scale_near: packet %0d has %04h in tap %0d %s, expected %04h", p, part, tap,
+                         sram_rules::pick(quadrature, "quadrature", "in-phase"), want));
+        for (int segment = last - 1; segment <= last; segment++) begin
+          entry = {8'(p), 8'(segment), 8'(tap), 4'(quadrature), 4'h6, want};
+          found = 1'b0;
+          for (int i = 0; i < hit_total; i++)
+            found = found | (hits[i] == entry);
+          if (!found)
+            fail($sformatf("case full_scale_near does not list the write %012h", entry));
+        end
+        named++;
+      end
+    end
+    if (named != NearValues || hit_total != 2 * NearValues)
+      fail($sformatf("case full_scale_near: %0d values named and %0d writes listed, expected %0d and %0d", named,
+                     hit_total, NearValues, 2 * NearValues));
+
+    rx_headers.delete();
+    run_case("full_scale_near", 60000);
+    expect_flags(NearPackets, 16'b0, "parts one bit away from full scale");
+    $display("%0d values one bit away from full scale, each in its frame with bit 4 at 0", named);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1822,6 +2461,10 @@
       "registers": test_registers();
       "bist": test_bist();
       "backpressure": test_backpressure();
+      "full_scale": test_full_scale();
+      "full_scale_syncs": test_full_scale_syncs();
+      "full_scale_slots": test_full_scale_slots();
+      "full_scale_near": test_full_scale_near();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1844,6 +2487,7 @@
     end
     $display("SRAM counts held: %0d segment updates, %0d integrity passes, %0d frames", updates_counted, passes_counted,
              frames_counted);
+    $display("%0d of %0d frames checked carried the full-scale bit", full_scale_frames, frames_checked);
     sram_rules::report();
     if (errors == 0 && sram_rules::errors == 0)
       $display("BENCH PASS");
