// Unit bench for che_tracking, driven and checked by che_tracking_unit.py
module che_tracking_unit_tb;

  parameter int LAGS = 64;
  parameter string CASE_DIR = ".";

  localparam int PAIRS = LAGS / 2;

  // Case settings, one hex word each: k1, k2, threshold 1 to 3, segments,
  // slot, aborted segment (64 for none), its abort cycle, integrity abort
  // cycle (0 for none)
  logic [31:0] settings [0:9];
  logic [47:0] case_taps [0:64*32-1];

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        packet_start = 1'b0;
  logic [3:0]  k1;
  logic [3:0]  k2;
  logic [15:0] threshold1;
  logic [15:0] threshold2;
  logic [15:0] threshold3;
  logic        segment_start = 1'b0;
  logic [5:0]  segment = 6'd0;
  logic        segment_last = 1'b0;
  logic        slot = 1'b0;
  logic        abort = 1'b0;
  logic        segment_done;
  logic [7:0]  latency;
  logic        busy;
  logic        integrity_start = 1'b0;
  logic [6:0]  integrity_segments = 7'd0;
  logic        integrity_done;
  logic [6:0]  integrity_checked;
  logic [4:0]  dump_pair;
  logic [47:0] dump_data;
  logic        combined_read;
  logic [7:0]  combined_read_addr;
  logic [31:0] combined_read_data0;
  logic [31:0] combined_read_data1;
  logic [1:0]  combined_write;
  logic [7:0]  combined_write_addr;
  logic [31:0] combined_write_data0;
  logic [31:0] combined_write_data1;
  logic [3:0]  segment_enable;
  logic        segment_write;
  logic [8:0]  segment_addr;
  logic [63:0] segment_write_data;
  logic [63:0] segment_read_data [0:3];

  always #4 clk = ~clk;

  che_tracking #(.LAGS(LAGS)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .packet_start         (packet_start),
    .k1                   (k1),
    .k2                   (k2),
    .threshold1           (threshold1),
    .threshold2           (threshold2),
    .threshold3           (threshold3),
    .segment_start        (segment_start),
    .segment              (segment),
    .segment_last         (segment_last),
    .slot                 (slot),
    .abort                (abort),
    .segment_done         (segment_done),
    .latency              (latency),
    .busy                 (busy),
    .integrity_start      (integrity_start),
    .integrity_segments   (integrity_segments),
    .integrity_done       (integrity_done),
    .integrity_checked    (integrity_checked),
    .dump_pair            (dump_pair),
    .dump_data            (dump_data),
    .combined_read        (combined_read),
    .combined_read_addr   (combined_read_addr),
    .combined_read_data0  (combined_read_data0),
    .combined_read_data1  (combined_read_data1),
    .combined_write       (combined_write),
    .combined_write_addr  (combined_write_addr),
    .combined_write_data0 (combined_write_data0),
    .combined_write_data1 (combined_write_data1),
    .segment_enable       (segment_enable),
    .segment_write        (segment_write),
    .segment_addr         (segment_addr),
    .segment_write_data   (segment_write_data),
    .segment_read_data0   (segment_read_data[0]),
    .segment_read_data1   (segment_read_data[1]),
    .segment_read_data2   (segment_read_data[2]),
    .segment_read_data3   (segment_read_data[3])
  );

  // Dump bank, loaded at the end of the segment_start cycle
  logic [47:0] bank [0:31];
  logic [47:0] bank_reader [0:31];

  always_ff @(posedge clk) begin
    if (segment_start) begin
      for (int i = 0; i < 32; i++) begin
        bank[i] <= i < PAIRS ? case_taps[32 * segment + i] : 48'hBAD_BAD_BAD_BAD;
      end
    end
    dump_data <= bank[dump_pair];
  end

  // SRAMs with the wrapper's read register, data two cycles after the address
  logic [31:0] combined_mem [0:1][0:255];
  logic [31:0] combined_out [0:1];
  logic [63:0] segment_mem [0:3][0:511];
  logic [63:0] segment_out [0:3];

  initial begin
    for (int a = 0; a < 256; a++) begin
      combined_mem[0][a] = 32'hDEAD0000 | a;
      combined_mem[1][a] = 32'hDEAD0000 | a;
    end
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 512; a++) begin
        segment_mem[m][a] = 64'hDEAD_0000_0000_0000 | a;
      end
    end
  end

  always @(posedge clk) begin
    if (combined_read) begin
      combined_out[0] <= combined_mem[0][combined_read_addr];
      combined_out[1] <= combined_mem[1][combined_read_addr];
    end
    if (combined_write[0]) begin
      combined_mem[0][combined_write_addr] <= combined_write_data0;
    end
    if (combined_write[1]) begin
      combined_mem[1][combined_write_addr] <= combined_write_data1;
    end
    combined_read_data0 <= combined_out[0];
    combined_read_data1 <= combined_out[1];
    for (int m = 0; m < 4; m++) begin
      if (segment_enable[m] && segment_write) begin
        segment_mem[m][segment_addr] <= segment_write_data;
      end else if (segment_enable[m]) begin
        segment_out[m] <= segment_mem[m][segment_addr];
      end
      segment_read_data[m] <= segment_out[m];
    end
  end

  // Monitors
  int cycle = 0;
  int done_count = 0;
  int done_latency [0:63];
  int integrity_writes = 0;
  int access_after_abort = 0;
  int check_done_cycle = -1;
  int check_start_cycle = -1;
  int busy_at_start = 0;
  logic abort_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (segment_done) begin
      done_latency[done_count] = int'(latency);
      done_count <= done_count + 1;
    end
    if (combined_write != 2'b00 && combined_write_addr >= 8'd96 && (combined_write_addr < 8'd128 || combined_write_addr >= 8'd160)) begin
      integrity_writes <= integrity_writes + 1;
    end
    if (abort_seen && (combined_read || combined_write != 2'b00 || segment_enable != 4'b0000)) begin
      access_after_abort <= access_after_abort + 1;
    end
    abort_seen <= abort;
    if (integrity_done) begin
      check_done_cycle <= cycle;
    end
    if ((segment_start || integrity_start) && busy) begin
      busy_at_start <= busy_at_start + 1;
    end
  end

  task automatic tick(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // One packet: segments 0 to last, the update of segment stop_segment cut
  // by an abort in its cycle stop_cycle
  task automatic run_packet(int segments, int stop_segment, int stop_cycle);
    packet_start = 1'b1;
    tick(1);
    packet_start = 1'b0;
    tick(5);
    for (int s = 0; s < segments; s++) begin
      segment_start = 1'b1;
      segment       = 6'(s);
      segment_last  = s == segments - 1;
      slot          = settings[6][0];
      tick(1);
      segment_start = 1'b0;
      if (s == stop_segment) begin
        tick(stop_cycle - 2);
        abort = 1'b1;
        tick(1);
        abort = 1'b0;
        tick(20);
        return;
      end
      tick(127);
    end
  endtask

  int segments;
  int file;

  initial begin
    $readmemh({CASE_DIR, "/settings.hex"}, settings);
    $readmemh({CASE_DIR, "/taps.hex"}, case_taps);
    k1         = settings[0][3:0];
    k2         = settings[1][3:0];
    threshold1 = settings[2][15:0];
    threshold2 = settings[3][15:0];
    threshold3 = settings[4][15:0];
    segments   = int'(settings[5]);

    tick(3);
    rst_n = 1'b1;
    tick(3);

    // Packet cut by an abort, which must leave nothing behind
    if (settings[7] < 64) begin
      run_packet(segments, int'(settings[7]), int'(settings[8]));
      done_count = 0;
    end

    run_packet(segments, 64, 0);
    while (busy) begin
      tick(1);
    end
    tick(3);

    integrity_start    = 1'b1;
    integrity_segments = 7'(segments);
    slot               = settings[6][0];
    check_start_cycle  = cycle;
    tick(1);
    integrity_start = 1'b0;
    if (settings[9] != 0) begin
      tick(int'(settings[9]) - 1);
      abort = 1'b1;
      tick(1);
      abort = 1'b0;
      tick(30);
    end else begin
      while (check_done_cycle < 0 && cycle < check_start_cycle + 64 * 100) begin
        tick(1);
      end
      tick(5);
    end

    file = $fopen({CASE_DIR, "/result.txt"}, "w");
    $fwrite(file, "done %0d\n", done_count);
    for (int s = 0; s < done_count; s++) begin
      $fwrite(file, "latency %0d %0d\n", s, done_latency[s]);
    end
    $fwrite(file, "checked %0d\n", integrity_checked);
    $fwrite(file, "writes %0d\n", integrity_writes);
    $fwrite(file, "after_abort %0d\n", access_after_abort);
    $fwrite(file, "busy_at_start %0d\n", busy_at_start);
    $fwrite(file, "integrity_cycles %0d\n", check_done_cycle < 0 ? -1 : check_done_cycle - check_start_cycle);
    for (int a = 0; a < 256; a++) begin
      $fwrite(file, "combined %0d %08x %08x\n", a, combined_mem[0][a], combined_mem[1][a]);
    end
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 512; a++) begin
        $fwrite(file, "segment %0d %0d %016x\n", m, a, segment_mem[m][a]);
      end
    end
    $fclose(file);
    $finish;
  end

endmodule
