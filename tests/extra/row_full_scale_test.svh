  // Full-scale test of the row, on the release row bench's tasks and checks

  // Case row_full_scale: in packet 0 copies 0, 1 and 3 reach full scale and copy 2 ends one LSB
  // short, and in packet 1 only copy 2 reaches it. Bit f of a copy's entry is its frame f.
  localparam logic [1:0] RowFlags [Copies] = '{2'b01, 2'b01, 2'b10, 2'b01};

  // bit 4 of every header each copy sends, first frame in bit 0
  logic [15:0] seen_flags [Copies] = '{default: '0};
  int seen_frames [Copies] = '{default: 0};
  bit frame_open [Copies] = '{default: 1'b0};

  for (genvar c = 0; c < Copies; c++) begin : full_scale_seen
    always @(posedge clk)
      if (armed && rst_n[c] && readout_valid[c] && readout_ready[c]) begin
        if (!frame_open[c]) begin
          seen_flags[c][seen_frames[c] % 16] = readout_data[c][4];
          seen_frames[c]++;
        end
        frame_open[c] = !readout_last[c];
      end
  end

  task automatic test_row_full_scale();
    load_row_case();
    for (int c = 0; c < Copies; c++) begin
      if (frame_total[c] != 2)
        fail($sformatf("copy %0d: the case has %0d frames, expected 2", c, frame_total[c]));
      else if ({frame_file[c][frame_start[c][1]][4], frame_file[c][frame_start[c][0]][4]} !== RowFlags[c])
        fail($sformatf("copy %0d: the case's frames carry bit 4 as %b, expected %b", c,
                       {frame_file[c][frame_start[c][1]][4], frame_file[c][frame_start[c][0]][4]}, RowFlags[c]));
    end
    if (errors != 0) begin
      $display("BENCH FAIL %s: the row case is not the one the test is written for", test_name);
      $finish;
    end

    for (int c = 0; c < Copies; c++) begin
      configure(c);
      expect_frames(c, 0);
    end
    play_stim();
    wait_frames(20000);
    for (int c = 0; c < Copies; c++) begin
      check_copy(c, stim_packet_syncs, "after the row's full-scale case");
      $display("copy %0d: %0d frames, bit 4 seen as %b (first frame on the right)", c, seen_frames[c],
               seen_flags[c][1:0]);
      if (seen_frames[c] != 2 || seen_flags[c][1:0] !== RowFlags[c])
        fail($sformatf("copy %0d: %0d frames with bit 4 as %b, expected 2 with %b", c, seen_frames[c],
                       seen_flags[c][1:0], RowFlags[c]));
    end
  endtask
