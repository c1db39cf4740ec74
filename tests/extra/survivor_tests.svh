  // Tests for mutants that survive the release bench

  // Case loop_gains: three packets of S = 12 with strong drift, each with an even k1 (k1 and k2
  // of 2 and 4, 0 and 1, 6 and 2). The case is built so that every word after the header changes
  // when bit 0 of k1 is set. LOOP is written during the play, 300 lines before packets 1 and 2.
  localparam int GainPackets = 3;
  localparam logic [31:0] GainLoop [GainPackets] = '{32'h0000_0402, 32'h0000_0100, 32'h0000_0206};

  task automatic test_loop_gains();
    load_case("loop_gains");
    need_file(".writes");
    foreach (write_file[i])
      write_file[i] = '1;
    $readmemh({CaseDir, case_name, ".writes"}, write_file);
    if (case_register(RegLoop) != GainLoop[0] || write_file[0][39:0] != {RegLoop, GainLoop[1]} ||
        write_file[1][39:0] != {RegLoop, GainLoop[2]} || write_file[2] !== '1 ||
        stim_packet_syncs != GainPackets || frame_total != GainPackets)
      fail($sformatf("case %s does not run %0d packets with LOOP at %08h, %08h and %08h", case_name,
                     GainPackets, GainLoop[0], GainLoop[1], GainLoop[2]));
    for (int f = 0; f < frame_total; f++)
      if (frame_file[frame_start[f]][22:16] != 7'd12 || frame_file[frame_start[f]][7] !== 1'b1)
        fail($sformatf("case %s: frame %0d is not a complete one of S = 12", case_name, f));
    if (errors != 0) begin
      $display("BENCH FAIL %s: case %s is not the one the test is written for", test_name, case_name);
      $finish;
    end

    apply_regs();
    expect_case_frames(0);
    start_stim();
    for (int packet = 1; packet < GainPackets; packet++) begin
      wait_stim_line(int'(write_file[packet - 1][71:40]));
      reg_write(RegLoop, GainLoop[packet]);
      reg_expect(RegLoop, GainLoop[packet], $sformatf("LOOP written before packet %0d", packet));
    end
    wait (!stim_busy);
    wait_frames(20000);
    expect_quiet(300);
    check_counts(0, "COUNTS after the loop gain packets");
    check_packet_number(GainPackets, "after the loop gain packets");
  endtask

  // Case count_saturation: 300 packets dropped before their first segment, then three packets of
  // S = 2 with the segment sync held high over both segments, so 381 ignored and 381 excess
  // syncs. The three fields stop at 255, and a clear of one field leaves the others there.
  localparam int SaturationPackets = 303;

  task automatic test_count_saturation();
    load_case("count_saturation");
    if (counts_file[0] !== 32'hFF00_FFFF || stim_packet_syncs != SaturationPackets || frame_total != 3) begin
      $display("BENCH FAIL %s: case %s has COUNTS %08h, %0d packet syncs and %0d frames, expected FF00FFFF, %0d and 3",
               test_name, case_name, counts_file[0], stim_packet_syncs, frame_total, SaturationPackets);
      $finish;
    end

    run_case("count_saturation", 20000);
    reg_write(RegCounts, 32'h0000_0001);
    reg_expect(RegCounts, 32'hFF00_FF00, "COUNTS after clearing the ignored segment syncs at 255");
    reg_write(RegCounts, 32'h0100_0100);
    reg_expect(RegCounts, 32'h0000_0000, "COUNTS after clearing the excess segments and dropped packets at 255");
  endtask
