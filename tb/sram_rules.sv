// SRAM pin rules and access counts shared by the testbench and the SRAM models
`timescale 1ns/1ps

package sram_rules;

  // Ports are numbered as bist_select numbers them: the segment SRAMs 0 to 3,
  // then port A and port B of the two combined SRAMs.
  localparam int Ports = 8;
  localparam int Words = 512;
  localparam int Pairs = 32;
  localparam int History = 8;
  localparam int StopLast = 128;
  localparam int MessageLimit = 3;

  typedef struct packed {
    logic        bist_en;
    logic [2:0]  bist_select;
    logic [8:0]  bist_addr;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [63:0] bist_wdata;
    logic [63:0] bist_mask;
    logic        packet_sync;
    logic        in_reset;
  } pins_t;

  typedef int counts_t [Ports][Words];

  // Marks from which the bench counts: the last frame, the integrity
  // pass and a segment update.
  typedef enum int {
    FrameMark,
    PassMark,
    SegmentMark
  } mark_t;

  string test_name;
  string attached [$];
  bit attached_port_b [$];
  bit armed;
  int cycle;
  int resets;
  int errors;
  int failures [string];
  pins_t pins [History];

  // stop window of the last accepted packet sync
  int stop_sync;
  int stop_first;
  int stop_last;

  // functional accesses by port and address
  counts_t reads;
  counts_t writes;
  counts_t mark_reads [3];
  counts_t mark_writes [3];
  int bist_accesses [Ports];
  int segment_reads;
  int integrity_run_start;

  // A ternary of two string literals pads the shorter one with spaces here.
  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic string port_name(input int port);
    if (port < 4)
      return $sformatf("u_segment_mem[%0d]", port);
    return $sformatf("u_combined_mem[%0d] port %s", port % 2, port < 6 ? "A" : "B");
  endfunction

  // Each rule prints its first few failures, and the bench lists the totals.
  function automatic void fail(input int port, input string rule, input string detail);
    errors++;
    if (!failures.exists(rule))
      failures[rule] = 0;
    failures[rule]++;
    if (failures[rule] <= MessageLimit)
      $display("BENCH FAIL %s: %s, %s%s (%0.3f ns, clk cycle %0d)", test_name, pick(port >= 0, port_name(port), "SRAM"),
               rule, pick(detail == "", "", {": ", detail}), $realtime, cycle);
  endfunction

  function automatic void report();
    foreach (failures[rule])
      $display("SRAM rule %s: %0d failures", rule, failures[rule]);
  endfunction

  // Port of a monitor, from its instance path, which keeps the SRAM
  // instance's name in RTL and in netlists.
  function automatic int port_of(input string path, input bit port_b);
    for (int i = 0; i + 13 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "segment_mem[" && !port_b)
        return int'(path.getc(i + 12)) - 48;
      if (path.substr(i, i + 12) == "combined_mem[")
        return (port_b ? 6 : 4) + int'(path.getc(i + 13)) - 48;
    end
    return -1;
  endfunction

  function automatic int attach(input string path, input bit port_b);
    attached.push_back(path);
    attached_port_b.push_back(port_b);
    return port_of(path, port_b);
  endfunction

  function automatic void start(input string name);
    test_name = name;
    armed = 1'b0;
    cycle = 0;
    resets = 0;
    errors = 0;
    failures.delete();
    stop_sync = -1000;
    stop_first = -1000;
    stop_last = -1000;
    segment_reads = 0;
    integrity_run_start = -1;
    foreach (pins[i])
      pins[i] = '0;
    foreach (bist_accesses[p])
      bist_accesses[p] = 0;
    foreach (reads[p, w]) begin
      reads[p][w] = 0;
      writes[p][w] = 0;
    end
    for (int m = 0; m < 3; m++)
      mark(mark_t'(m));
  endfunction

  function automatic void mark(input mark_t which);
    foreach (reads[p, w]) begin
      mark_reads[which][p][w] = reads[p][w];
      mark_writes[which][p][w] = writes[p][w];
    end
  endfunction

  function automatic int reads_since(input mark_t which, input int port, input int address);
    return reads[port][address] - mark_reads[which][port][address];
  endfunction

  function automatic int writes_since(input mark_t which, input int port, input int address);
    return writes[port][address] - mark_writes[which][port][address];
  endfunction

  // Every port must carry exactly one monitor.
  function automatic void arm();
    bit seen [Ports];
    int port;

    foreach (seen[p])
      seen[p] = 1'b0;
    foreach (attached[i]) begin
      port = port_of(attached[i], attached_port_b[i]);
      if (port < 0 || port >= Ports)
        fail(-1, "monitor on no known port", attached[i]);
      else if (seen[port])
        fail(port, "second monitor", attached[i]);
      else
        seen[port] = 1'b1;
    end
    foreach (seen[p])
      if (!seen[p])
        fail(p, "no monitor", "its rules cannot be checked");
    armed = 1'b1;
  endfunction

  function automatic pins_t pin(input int at);
    if (at < 0 || at <= cycle - History || at >= cycle)
      return '0;
    return pins[at % History];
  endfunction

  // The BIST port's rule: a request is performed when bist_en was 1 in its
  // own cycle and the three before it.
  function automatic bit performed(input int at);
    for (int k = 0; k < 4; k++)
      if (!pin(at - k).bist_en || pin(at - k).in_reset)
        return 1'b0;
    return 1'b1;
  endfunction

  // Called by the bench at each rising edge, with the pins of the cycle that
  // ends there.
  function automatic void sample(input pins_t now, input bit enabled);
    bit bist_seen;
    bist_seen = now.bist_en;
    for (int k = 1; k < 4; k++)
      bist_seen = bist_seen | pin(cycle - k).bist_en;
    if (now.packet_sync && enabled && !bist_seen && !now.in_reset) begin
      if (stop_last < cycle + 2)
        stop_first = cycle + 2;
      stop_last = cycle + StopLast;
      stop_sync = cycle;
    end
    pins[cycle % History] = now;
    cycle++;
  endfunction

  // A run of accesses may end short of LAGS/2 only where a packet sync, a
  // rise of bist_en or a compute reset stopped it.
  function automatic bit stopped(input int last, input int resets_then);
    return resets != resets_then || pin(last - 1).packet_sync || (pin(last).bist_en && !pin(last - 1).bist_en);
  endfunction

endpackage
