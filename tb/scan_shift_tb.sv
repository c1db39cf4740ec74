// Gate-level scan shift through every chain of sts_che
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 20ns;
  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 8;
  localparam int RESET_CYCLES = 3;
  localparam int EXTRA_CYCLES = 16;
  localparam int REPORT_LIMIT = 5;

  // Ports
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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
  logic        readout_ready = 1'b0;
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

  // Both clocks at the shift period, in phase
  always #(SHIFT_PERIOD / 2) begin
    clk = !clk;
    reg_clk = !reg_clk;
  end

  // Chain list
  string chain_clock [CHAINS];
  int    chain_length [CHAINS];
  int    longest = 0;

  task automatic read_chains(string path);
    int    file;
    string line;
    int    index;
    string clock;
    int    length;
    int    found = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL cannot open the chain list %s", path);
    end
    foreach (chain_length[c]) begin
      chain_length[c] = 0;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d", index, clock, length) != 3) begin
        continue;
      end
      if (index < 0 || index >= CHAINS || length < 1 || chain_length[index] != 0) begin
        $fatal(1, "SCAN SHIFT FAIL bad chain line in %s: %s", path, line);
      end
      if (clock != ((index == CHAINS - 1) ? "reg_clk" : "clk")) begin
        $fatal(1, "SCAN SHIFT FAIL chain %0d is listed on %s", index, clock);
      end
      chain_clock[index] = clock;
      chain_length[index] = length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL %s lists %0d chains, expected %0d", path, found, CHAINS);
    end
    foreach (chain_length[c]) begin
      longest = (chain_length[c] > longest) ? chain_length[c] : longest;
    end
  endtask

  // Each chain gets a marker with its own index, then 0011 repeated. Three
  // ones in a row occur only in the marker, so a chain that is short or
  // long by any count, or the wrong chain, shows a mismatch.
  function automatic logic pattern(int chain, int bit_index);
    logic [MARKER_BITS-1:0] marker;

    marker = {4'b1110, 3'(chain), 1'b0};
    if (bit_index < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - bit_index];
    end
    return (bit_index - MARKER_BITS) % 4 >= 2;
  endfunction

  // Smallest delay at which every bit seen from then on matches the pattern
  function automatic int seen_delay(int chain, logic seen [], int cycles);
    for (int delay = 1; delay < cycles - MARKER_BITS; delay++) begin
      bit aligned = 1'b1;
      for (int m = delay; m < cycles && aligned; m++) begin
        aligned = (seen[m] === pattern(chain, m - delay));
      end
      if (aligned) begin
        return delay;
      end
    end
    return -1;
  endfunction

  logic seen [CHAINS][];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   checked [CHAINS];

  initial begin
    string path;
    int    cycles;
    int    failed_chains;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL no +chains=FILE given");
    end
    read_chains(path);
    cycles = 2 * longest + EXTRA_CYCLES;
    foreach (seen[c]) begin
      seen[c] = new[cycles];
      mismatches[c] = 0;
      unknowns[c] = 0;
      checked[c] = 0;
    end

    // Shift mode entered under reset, then both resets released
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Bit m goes in before rising edge m, so chain c shows bit m - L at
    // the falling edge before rising edge m. Samples are taken before the
    // next bit is driven.
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][m] = scan_out[c];
        if (m >= chain_length[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
            if (unknowns[c] + mismatches[c] <= REPORT_LIMIT) begin
              $error("SCAN SHIFT FAIL chain %0d: scan_out is %b in shift cycle %0d", c, scan_out[c], m);
            end
          end else if (scan_out[c] !== pattern(c, m - chain_length[c])) begin
            mismatches[c]++;
            if (unknowns[c] + mismatches[c] <= REPORT_LIMIT) begin
              $error("SCAN SHIFT FAIL chain %0d: scan_out is %b in shift cycle %0d, expected %b",
                     c, scan_out[c], m, pattern(c, m - chain_length[c]));
            end
          end
        end
        scan_in[c] = pattern(c, m);
      end
    end

    failed_chains = 0;
    $display("%5s %8s %6s %6s %8s %10s %8s", "chain", "clock", "listed", "seen", "checked", "mismatches", "unknown");
    foreach (chain_length[c]) begin
      int delay;

      delay = (mismatches[c] + unknowns[c] == 0) ? chain_length[c] : seen_delay(c, seen[c], cycles);
      $display("%5d %8s %6d %6d %8d %10d %8d", c, chain_clock[c], chain_length[c], delay,
               checked[c], mismatches[c], unknowns[c]);
      if (mismatches[c] + unknowns[c] != 0) begin
        failed_chains++;
      end
    end
    $display("shift cycles %0d at %0.1f ns, end at %0.3f ns", cycles, SHIFT_PERIOD, $realtime);
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
