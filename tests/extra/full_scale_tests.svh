  // Full-scale tests beyond the release bench, on its tasks and checks

  // case files of our own
  logic [47:0] hit_file [64];
  int hit_total = 0;

  task automatic need_file(input string suffix);
    if (!file_exists({CaseDir, case_name, suffix})) begin
      $display("BENCH FAIL %s: case %s has no %s file", test_name, case_name, suffix);
      $finish;
    end
  endtask

  task automatic load_hits();
    need_file(".hits");
    foreach (hit_file[i])
      hit_file[i] = '1;
    $readmemh({CaseDir, case_name, ".hits"}, hit_file);
    hit_total = 0;
    while (hit_total < 64 && hit_file[hit_total] != {48{1'b1}})
      hit_total++;
  endtask

  function automatic bit hit_listed(input logic [47:0] hit);
    for (int i = 0; i < hit_total; i++)
      if (hit_file[i] == hit)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every named hit must be in the case's list, with its packet's frame flag as the name says.
  function automatic void check_named_hits(input logic [47:0] named [], input logic [15:0] packet_flags);
    int packet;
    int kind;
    foreach (named[i]) begin
      packet = int'(named[i][47:40]);
      kind = int'(named[i][19:16]);
      if (!hit_listed(named[i]))
        fail($sformatf("case %s does not list the hit %012h", case_name, named[i]));
      if (case_flag(packet) !== packet_flags[packet] || packet_flags[packet] !== (kind == 1 || kind == 2))
        fail($sformatf("case %s: packet %0d frame header %08h, expected bit 4 at %0d", case_name, packet,
                       frame_file[frame_start[frame_of(packet)]][31:0], packet_flags[packet]));
    end
    for (int i = 0; i < hit_total; i++)
      if ((hit_file[i][19:16] == 4'd1 || hit_file[i][19:16] == 4'd2) && !packet_flags[int'(hit_file[i][47:40])])
        fail($sformatf("case %s lists the hit %012h in a packet named below full scale", case_name, hit_file[i]));
  endfunction

  // Case full_scale_parts: 0x8000 on the in-phase part of an even tap and 0x7FFF on the
  // quadrature part of an odd tap, which the release cases never write. Segment 18 writes copy A
  // of the combined CIR, which no frame shows, so copy A is read back through the BIST port after
  // every packet.
  localparam int PartPackets = 7;
  localparam logic [PartPackets-1:0] PartFlags = 7'b011_1111;
  localparam logic [47:0] PartHit [8] = '{
    48'h00_13_02_0_1_8000,  // tap 2 in-phase clipped to 8000 by one LSB in the last segment
    48'h01_13_3D_1_1_7FFF,  // tap 61 quadrature clipped to 7FFF by one LSB in the last segment
    48'h02_13_28_0_2_8000,  // tap 40 in-phase at exactly 8000 in the last segment
    48'h03_13_07_1_2_7FFF,  // tap 7 quadrature at exactly 7FFF in the last segment
    48'h04_12_00_0_1_8000,  // tap 0 in-phase clipped to 8000 in segment 18 only
    48'h05_12_3F_1_2_7FFF,  // tap 63 quadrature at exactly 7FFF in segment 18 only
    48'h06_13_02_0_3_8001,  // tap 2 in-phase ends one LSB above 8000
    48'h06_13_3D_1_3_7FFE   // tap 61 quadrature ends one LSB below 7FFF
  };

  logic [63:0] copy_file [PartPackets * sram_rules::Pairs + 1];

  // Even taps are in u_combined_mem[0] (select 4) and odd ones in [1] (select 5), pair i at
  // word i of copy A. The BIST model holds the expected words, so bist_cycle checks each read.
  task automatic check_copy_a(input int packet);
    logic [63:0] pair;
    bist_last_valid = 1'b0;
    bist_idle(1'b1, 4);
    for (int i = 0; i < sram_rules::Pairs; i++) begin
      pair = copy_file[sram_rules::Pairs * packet + i];
      bist_model[4][i] = {32'h0, pair[31:0]};
      bist_model[5][i] = {32'h0, pair[63:32]};
      bist_cycle(1'b1, 3'd4, i, 1'b1, 1'b0, 1'b1, '0, '0, 1'b1);
      bist_cycle(1'b1, 3'd5, i, 1'b1, 1'b0, 1'b1, '0, '0, 1'b1);
    end
    bist_idle(1'b1, 6);
    bist_last_valid = 1'b0;
    bist_idle(1'b0, 8);
    $display("packet %0d: copy A of the combined CIR read back through BIST", packet);
  endtask

  task automatic test_full_scale_parts();
    load_case("full_scale_parts");
    load_hits();
    need_file(".copy");
    foreach (copy_file[i])
      copy_file[i] = '1;
    $readmemh({CaseDir, case_name, ".copy"}, copy_file);
    if (stim_packet_syncs != PartPackets || frame_total != PartPackets || copy_file[PartPackets * sram_rules::Pairs] !== '1)
      fail($sformatf("case %s has %0d packets and %0d frames, expected %0d of each and %0d words of copy A", case_name,
                     stim_packet_syncs, frame_total, PartPackets, PartPackets * sram_rules::Pairs));
    check_named_hits(PartHit, 16'(PartFlags));
    if (errors != 0) begin
      $display("BENCH FAIL %s: case %s is not the one the test is written for", test_name, case_name);
      $finish;
    end

    apply_regs();
    rx_headers.delete();
    for (int packet = 0; packet < PartPackets; packet++) begin
      expect_packet(packet, packet, 1'b0);
      play_packet(packet);
      wait_frames(4000);
      check_copy_a(packet);
    end
    expect_quiet(300);
    expect_flags(PartPackets, 16'(PartFlags), "full-scale parts");
    check_counts(0, "COUNTS after the full-scale parts");
    check_packet_number(PartPackets, "after the full-scale parts");
  endtask

  // Case full_scale_ignored: packet 0 (S = 24) clips tap 9 in segment 18 and stays below full
  // scale after it. Enable is written to 0 in segment 2, so three later packet syncs are ignored:
  // one at an odd distance in segment 20, one with the segment sync of segment 21, and one in the
  // integrity pass. None may clear the flag, start a packet, stop the pass or be counted. Packet 1
  // follows once enable is 1 again.
  localparam int IgnoredSyncs = 3;
  localparam logic [47:0] IgnoredHit [1] = '{48'h00_12_09_0_1_7FFF};

  logic [71:0] write_file [4];

  task automatic test_full_scale_ignored();
    int off_line;
    int on_line;
    int ignored;

    load_case("full_scale_ignored");
    load_hits();
    need_file(".writes");
    foreach (write_file[i])
      write_file[i] = '1;
    $readmemh({CaseDir, case_name, ".writes"}, write_file);
    off_line = int'(write_file[0][71:40]);
    on_line = int'(write_file[1][71:40]);
    if (write_file[0][39:0] != {RegControl, 32'h0} || write_file[1][39:0] != {RegControl, 32'h1} ||
        write_file[2] !== '1)
      fail($sformatf("case %s does not write CONTROL to 0 and then to 1", case_name));
    ignored = 0;
    for (int line = off_line; line < on_line; line++)
      if (stim[line][51])
        ignored++;
    if (ignored != IgnoredSyncs || stim_packet_syncs != 2 + IgnoredSyncs || frame_total != 2 ||
        frame_file[frame_start[0]][22:16] != 7'd24 || frame_file[frame_start[0]][7] !== 1'b1)
      fail($sformatf("case %s has %0d packet syncs, %0d of them with enable at 0, and %0d frames, expected %0d, %0d and 2 complete ones of S = 24",
                     case_name, stim_packet_syncs, ignored, frame_total, 2 + IgnoredSyncs, IgnoredSyncs));
    check_named_hits(IgnoredHit, 16'b01);
    if (errors != 0) begin
      $display("BENCH FAIL %s: case %s is not the one the test is written for", test_name, case_name);
      $finish;
    end

    apply_regs();
    rx_headers.delete();
    expect_case_frames(0);
    start_stim();
    wait_stim_line(off_line);
    reg_write(RegControl, 32'h0);
    for (int line = off_line; line < on_line; line++)
      if (stim[line][51]) begin
        wait_stim_line(line + 40);
        check_packet_number(1, $sformatf("packet sync of line %0d with enable at 0", line));
        $display("line %0d: packet sync with enable at 0, STATUS read after it", line);
      end
    wait_stim_line(on_line);
    reg_write(RegControl, 32'h1);
    wait (!stim_busy);
    wait_frames(20000);
    expect_quiet(300);
    expect_flags(2, 16'b01, "flagged packet with ignored packet syncs, then a packet below full scale");
    check_counts(0, "COUNTS after the ignored packet syncs");
    check_packet_number(2, "after the ignored packet syncs");
  endtask
