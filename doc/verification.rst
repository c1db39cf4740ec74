Verification
============

The top-level testbench (``tb/sts_che_tb.sv``) places one ``sts_che`` as
``dut`` and checks it at its ports, through its registers and at the pins of
its six SRAMs. It was written from the Seneca-CHE specification and the
Interface description, without the RTL, so that it stands as an independent
reading of both. The
expected results come from the reference model, which writes every case into
``tests/cases/``. The bench compares every readout word of a case with the
model's, and it checks by itself the rules that the model does not see:
handshakes, resets, register behaviour, BIST and backpressure.

A second testbench (``tb/sts_che_row_tb.sv``) drives the four-copy row
``sts_che_row`` with the row case.

How the bench works
-------------------

``clk`` takes its period from ``+period_ns`` (8.012 ns in every run) and
``reg_clk`` runs at 26.041 ns, started a third of a period late so that the
two clocks never share an edge at time 0. The bench drives every input on
the falling edge of its clock and samples outputs on the rising edge, so a
value driven in cycle t is taken by the design at the edge that ends cycle
t. Both resets are asserted from time 0, and the checks are armed three
cycles into the reset.

A case is played as its format requires. The register writes of
``<case>.regs`` go in first, then line t of ``<case>.stim`` drives the
``west_`` pins and both sample buses in cycle t. Every frame that the
design sends is collected until ``readout_last`` and compared with the next
frame of ``<case>.frames``, with the packet number moved by the number of
packets that the run accepted before the case. A frame that the model marks
as possibly cut is accepted either whole or cut. A cut frame must have N
below S, bit 7 at 0, every other header bit as expected, all ``LAGS`` tap
words equal, and its N segment words equal to the first N expected.

Where the readout is stalled on purpose, frames may be lost, and the bench
matches each frame to the expected one by its packet number. Every frame
received must still be one of the expected frames, whole and in order. The
overrun bit (header bit 6) must be 1 exactly when an expected frame was
skipped since the previous one, and the lost-results field of ``COUNTS``
must equal the number skipped.

The register port is driven by a four-phase host on ``reg_clk``. It raises
``cfg_req`` only in the cycle after it has seen ``cfg_ack`` low, holds
address, data and write bit until ``cfg_ack`` falls, and drops the request
at once when ``reg_rst_n`` falls, as a host reset with the port would.
Reads put all ones on ``cfg_wdata``, so that a read which acts as a write
shows up.

Assertions and monitors run in every run:

============================== ================================================
Rule                           Check
============================== ================================================
Readout word stable            While ``readout_valid`` is 1 and
                               ``readout_ready`` is 0, the next cycle still has
                               ``readout_valid`` at 1 and the same
                               ``readout_data`` and ``readout_last``.
No readout in reset            ``readout_valid`` is 0 while ``rst_n`` is low and
                               in the cycle after it rises.
Four-phase order               ``cfg_ack`` rises only with ``cfg_req`` at 1 and
                               falls only with ``cfg_req`` at 0.
Register port reset            ``cfg_ack`` is 0 while ``reg_rst_n`` is low.
Read data stable               ``cfg_rdata`` does not change while ``cfg_ack``
                               stays 1 after a read.
Pass-through                   Every ``east_`` pin equals its ``west_`` pin of
                               the cycle before, in and out of reset.
Frames end                     No frame is left without ``readout_last`` at the
                               end of a run, and no expected frame is left
                               unchecked.
============================== ================================================

A watchdog ends a run with BENCH FAIL after 6 ms of simulated time. A run
passes when its last line is BENCH PASS.

SRAM pins
~~~~~~~~~

Some faults change only what the SRAMs see, such as a read enable stuck at
1 or a pass that reads on after an abort, so we also watch the SRAM pins. The
simulation models of both SRAM macros (``tb/sram_models.sv``) are the kit's
own functional cores with a monitor on every port. The sign-off
configuration names that file as the model of both macros, so the monitors
sit in the RTL runs, in every mutant and on both gate netlists, where the
RTL hierarchy is gone but the SRAM instances keep their names. The sign-off
refuses a bench that binds into the design, which is why the monitors come
with the models and not with the bench. ``make bench`` builds the same way.

A monitor finds its port from its instance path (``u_segment_mem[1]``,
``u_combined_mem[0]`` port B and so on) and reports to the package
``sram_rules`` (``tb/sram_rules.sv``), which the bench shares. A run fails at
once when any of the eight ports has no monitor or two, so a configuration
that leaves out the models cannot pass. Each monitor samples its port at the
falling clock edge, where the pins hold what the SRAM takes at the next
rising edge. That keeps it clear of races between the clock tree and the
flops at the pins in a zero-delay netlist. The bench hands the package the
BIST pins of every cycle and each packet sync that it knows will be accepted.
That is the case when the last write of ``CONTROL`` set enable, no such write
is in flight or was met by a compute reset since, and ``bist_en`` was 0 in the
last four cycles.

The monitors hold every port to the rules of the specification (Memories,
Accesses) in every run:

============================== ================================================
Rule                           Check
============================== ================================================
BIST enable change             No access in the cycle before BIST_EN changes,
                               in the first cycle with the new value or in the
                               cycle after.
Functional or BIST             MEN only while BIST_EN is 0, BIST_MEN only while
                               it is 1, and never both in one cycle.
Operation                      REN and WEN only with MEN, one of them with it
                               (no write-through), no write on port A, and
                               every functional write with its full mask.
Addresses                      Port A reads only the copies and the slots' CIR
                               words, port B reads only the slots and writes
                               only below word 192, and segment words stay
                               below LAGS/2.
BIST request                   A BIST access is the request of the cycle
                               before, with its address, enables, data and
                               mask. Every request that is performed by the
                               rule of the Interface (SRAM BIST) shows up, and
                               no other.
Stop                           No tracking or integrity access from t + 2 to
                               t + 128 after an accepted packet sync that was
                               on the ``west_`` pins in cycle t.
Runs of accesses               Every run on a port starts at word 0 of its
                               region and is LAGS/2 long, unless a packet sync,
                               a rise of ``bist_en`` or a compute reset ends
                               it. Result writes and the readout's reads are
                               single.
============================== ================================================

The bench also holds the counts that the monitors keep, by port and word:

============================== ================================================
Count                          Check
============================== ================================================
Frame                          For every frame taken except an aborted one,
                               port B read each of the slot's CIR words and
                               each of its N result words exactly once.
Integrity pass                 At each frame taken while ``readout_ready`` is
                               high and nothing is lost, each checked segment's
                               words were read once, the next segment's at
                               most as a run from word 0 if a packet sync
                               stopped the pass, the slot's CIR as often on
                               both ports A, and each result word written once.
Segment update                 In ``workload`` and ``drift``, each segment
                               sync at cycle y opens the window y + 120 to
                               y + 247, which holds cycles 1 to 109 of the
                               update's schedule and nothing of its neighbours.
                               The accesses in it must be exactly those of the
                               specification's table for that segment.
============================== ================================================

The log of every run ends with each port's reads, writes and BIST accesses
and the number of updates, passes and frames whose counts were held.

Runs
----

Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 14 32 36 18

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - The workload case (three packets of 64 segments, weights 1 to 3,
       mild drift and noise) with ``readout_ready`` at 1.
     - Every frame word. Segment syncs in the case follow each other every
       128 cycles, and every frame is complete with N = S = 64, so no
       segment was dropped at full throughput. ``COUNTS`` equals the model's
       and has no ignored segment syncs or dropped packets. Prints
       ``FIGURE segment_update_cycles N`` with N from ``LATENCY`` bits 7 to 0
       read at the end. Each of the 192 segment updates at the SRAM pins.
     - Specification: Correlator, Tracking, Integrity pass, Schedule.
       Review O1.
   * - ``drift``
     - The drift case (one packet of S = 32 with strong drift and segments
       with no pulses).
     - Every frame word, header S = 32, ``COUNTS``. ``STATUS`` shows a packet
       in progress during collection and the integrity pass running after
       the last segment. Each of the 32 segment updates at the SRAM pins.
     - Specification: Loop, Packet control. Review E6, R6.
   * - ``edges``
     - The edges case: a saturating segment, an early and an odd segment
       sync, segment syncs after S, a dropped packet, a packet sync during
       the integrity pass, both syncs in one cycle, a segment sync before any
       packet.
       Then the drift case, with the next packet sync about 600 cycles after
       the last segment ends, so the stopped pass would still run for about
       1,300 cycles, and the drift case again from that sync. The sync is
       placed five cycles after a segment's first integrity read, as seen at
       the SRAM pins, so the stop falls inside a run of reads.
     - Every frame word with the cut-frame rule, ``COUNTS``, and the packet
       number in ``STATUS``. The stopped drift packet gives a cut frame, and
       the packet after it matches the model exactly.
     - Specification: Correlator, Packet control. Interface: Requests that
       meet. Review E5, E7, E8, R6.
   * - ``reset_compute``
     - ``rst_n`` alone, three times in the drift case: for 18 ns (shorter
       than a ``reg_clk`` cycle) during a packet, during a write and during a
       read whose ``cfg_ack`` has not risen, and while a frame is being read
       out with ``readout_ready`` toggling. Each reset ends on a ``reg_clk``
       edge and an access starts in the next cycle. Then twenty resets swept
       across a write in 8 ns steps, from before the compute side can see
       the request until after ``cfg_ack`` has risen.
     - ``cfg_ack`` stays 0 through each reset. The write in flight is
       performed after the reset and the read in flight returns the value
       after the reset (``SEGMENTS`` reads 64). ``CONTROL`` reads 0 after
       every reset, and a packet sync with enable at 0 starts nothing. The
       frame in progress ends without ``readout_last``. In the sweep, each
       write completes once and leaves either its value (retried) or the
       reset value (performed, then reset), and the next read returns its
       own register. After enable is written again, a new packet matches the
       model with packet number 0.
     - Specification: Resets, Registers and the handshake. Review E2, E3,
       R1.
   * - ``reset_register``
     - ``reg_rst_n`` alone, four times during the drift case: during a read
       before ``cfg_ack``, during a write with ``cfg_ack`` at 1, after the
       request fell while ``cfg_ack`` is still 1, and with no access. An
       access starts in the first cycle after each reset.
     - Each first access completes once with the right data. The
       configuration reads back unchanged, and the frame, ``COUNTS`` and the
       packet number match the model.
     - Specification: Resets.
   * - ``registers``
     - Every index, then short packets of zero samples with S = 2, then the
       drift case with register writes in the middle of packets.
     - Reset values, read and write masks, read-only registers, indices 9
       to 255 (read 0, writes ignored and no alias of a mapped register).
       ``COUNTS`` reaches 0x01000202 (two ignored syncs, two excess, one
       dropped packet) and clears field by field as RW1C, ``LATENCY``
       likewise. Thresholds, loop gains, S and enable written during a
       packet leave that packet's frame as the model gives it. Enable at 0
       written during a packet makes the next packet sync ignored, S = 8
       written there gives the next frame S = N = 8, and the case's values
       written during that packet act at the packet after it.
     - Interface: Registers. Review O2.
   * - ``bist``
     - The drift case three times: the first frame stalls with word 11 on
       offer, the second finishes and waits, and ``bist_en`` rises during
       the third. Then every SRAM and port (``bist_select`` 0 to 7) with full
       and masked writes, reads of every word and idle cycles, then writes
       around a fall and a rise of ``bist_en``. Then a fourth packet. Then a
       fifth, with ``bist_en`` rising five reads into the integrity pass of
       its fourth segment, as seen at the SRAM pins. BIST writes 24 words of
       that segment's place in the next cycles and reads them back.
     - The offered word stays until taken, then the aborted frame word
       follows with ``readout_last`` and no other word appears during BIST.
       ``STATUS`` shows BIST and empty slots. Read data four cycles after
       each read, bits 63 to 32 at 0 for the combined SRAMs, ports A and B
       of one SRAM see the same words, address bit 8 is ignored there, and
       ``bist_rdata`` holds in cycles without a read. No access without
       ``bist_men``. On each of the six SRAMs, an access in the cycle of the
       rise or the two after it is not performed, and the one in the cycle
       before the fall is, also when ``bist_en`` is low for a single cycle.
       The fourth packet matches the model with packet number 3. The fifth
       sends no frame, ``STATUS`` shows BIST with next packet number 5 and
       then no slot in use, and the pass ends at the SRAM pins in the cycle
       of the rise.
     - Specification: BIST, Memories. Interface: SRAM BIST. Review E1, R4.
   * - ``backpressure``
     - The workload case with ``readout_ready`` at 0 until all three packets
       have finished, then in random stretches (low for 150 to 900 cycles,
       high, or toggling). Then the edges case with random stretches
       throughout. Then four drift packets: the first two wait, the second
       frame is stalled ten words in from slot 1, the third packet fills
       slot 0 and the fourth finishes.
     - Both slots hold a frame while the readout is stalled. Every frame
       received is an expected frame, whole, with the overrun bit set
       exactly after a loss. At least one of the three workload results is
       lost, and ``COUNTS`` counts every loss. In the drift part exactly the
       third frame is lost, and the frame stalled in slot 1 arrives whole.
     - Specification: Result slots, Readout. Review E4, R5.

Mutant survivors
~~~~~~~~~~~~~~~~

The macro's sign-off run (mutants group, with the SRAM models of
``tb/sram_models.sv``) catches 29 of 30 mutants over all modules and 19 of
20 in control logic. The SRAM monitors catch two that used to survive. With
``u_segment_mem[1].read_enable`` stuck at 1, ``drift`` fails on REN without
MEN from the first armed cycle and on write-throughs once segment 16 is
stored. With ``u_integrity.abort`` stuck at 0 in the read issue, ``edges``
fails on reads after the packet sync that stops its pass, and ``bist`` on
reads while BIST_EN is 1, some in the same cycles as BIST writes. Two
mutants survive, and we read each against the RTL and the monitors:

==================================== ==========================================
Mutant                               Reason
==================================== ==========================================
``u_tracking.segment_index`` never   It is loaded at every segment start and
reset                                read only after one, so the copy and
                                     place that it gives the SRAM addresses are
                                     the same and the monitors see the same
                                     accesses.
``tracking_busy`` never cleared      The flag only lets the latency counter run
(the 0 of its clear inverted)        on after an update, and ``LATENCY`` takes
                                     the counter at the update's last write,
                                     before the two differ. Its other load is
                                     the dump bank's assertion, which mutants
                                     leave out. No SRAM access depends on it.
==================================== ==========================================

The command does not treat the first of them alike in every run. In some it
sets mutant 24 (``u_tracking.segment_index`` never reset) aside by rule,
without proof, and draws another in its place, which the bench catches: the
run then reads 30 of 30. In the release run at ``9b553ec`` this happened in
the 1.1 macro's full run and the 1.0 macro's ``--release`` run, and not in
the other two (run record Release 1.1).

Each SRAM rule and count was seen to fail once on a copy of the RTL with one
fault put in by hand: the quiet window one cycle shorter or longer, the abort
lost in the read issue, the BIST enable tied low, a read enable stuck at 1,
port A with its read or write enable miswired, the integrity reads, the
result writes and the readout reads moved to the wrong region, a functional
or BIST write mask with one bit cleared, passes one word short, segment 0
reading the combined SRAMs, the integrity pass reading all four segment
SRAMs, and the readout reading both combined SRAMs for every word. A models
file without the port B monitors fails every run at once. The rule on
segment words beyond LAGS/2 cannot fail at LAGS = 64 and was not seen to.

Row testbench
-------------

``tb/sts_che_row_tb.sv`` places the four-copy row ``sts_che_row`` as
``dut`` and reaches each copy only through the row's own pins
(``cfg_addr_2``, ``bist_select_1`` and so on). All four copies share one
``clk`` and one ``reg_clk``, with the periods and phases of the top-level
bench, and ``test_mode``, ``scan_en`` and ``scan_in`` stay at 0 on every
copy. Copy c gets its row position c in ``CONTROL`` bits 5 and 4, written
first with enable at 0 and then with every ``CONTROL`` write of the row
case. The row case drives the syncs into copy 0 and the four sample buses in
the same cycle. It holds one packet of S = 8 segments, so every copy sends
one frame of 73 words for it.

Each copy has its own register port host, which behaves like the top-level
one: reads put all ones on ``cfg_wdata``, and the request drops at once
when the copy's ``reg_rst_n`` falls. Frames are compared with the copy's
own file (``row.frames0`` to ``row.frames3``), with the packet number moved
by the packets that the copy has accepted since its last compute reset.

The rules below hold for every copy in both runs. A watchdog ends a run with
BENCH FAIL after 1 ms of simulated time.

============================== ================================================
Rule                           Check
============================== ================================================
Top-level rules                Readout word stable, no readout in reset,
                               four-phase order, register port reset and read
                               data stable, as in the top-level bench.
Clock edge                     ``readout_valid``, ``readout_last``,
                               ``readout_data`` and ``bist_rdata`` are sampled
                               a quarter period after each edge of ``clk``,
                               and ``cfg_ack`` and ``cfg_rdata`` likewise on
                               ``reg_clk``. Both samples of a cycle must
                               agree. Cycles with the domain's reset low are
                               skipped, because the reset clears some of these
                               flops at once.
Pass-through                   The row's ``east_`` pins equal copy 0's
                               ``west_`` pins four cycles earlier, in every
                               cycle.
BIST read                      ``bist_rdata`` carries the expected word four
                               cycles after each read and holds in every other
                               cycle.
============================== ================================================

Row runs
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Drives
     - Checks
   * - ``row``
     - The row case on all four copies. Then the case again with copy 1
       held in compute reset through the whole packet. Then copy 1 is
       released and configured again, and the case runs once more.
     - Every frame, ``COUNTS`` and the packet number of each copy. With
       copy 1 in reset, copies 2 and 3 still receive the syncs and send
       their frames, and copy 1 sends nothing. Once configured again, copy 1
       sends its frame with packet number 0 beside the others.
   * - ``ports``
     - Six steps, each on all four copies at once, described below.
     - As below. Every frame, ``COUNTS`` and packet number are checked
       after each packet.

The ``ports`` run drives every port of every copy:

1. Registers. The reset values of indexes 0 to 8 are read. A walking one
   and a walking zero go through ``THRESHOLD_A``, each read back, with the
   request held 0, 1 or 2 ``reg_clk`` cycles past ``cfg_ack``. The other
   RW registers take all ones, all zeros, 0xA5A5A5A5 and 0x5A5A5A5A and
   read back under their masks. Then ``cfg_addr`` is walked over 0x00,
   0xFF, each index with one bit set and each with one bit clear. The
   unmapped ones take all ones and read 0, and every mapped register keeps
   its reset value, also after writes to ``ID``, ``STATUS``, ``COUNTS`` and
   ``LATENCY`` (0x00000101).
2. BIST. ``bist_en`` rises, four idle cycles follow, and ``STATUS`` shows
   bit 2 alone in bits 4 to 0. For every ``bist_select``, 256 writes go in
   batches over 20 addresses (0x000, 0x1FF, each address with one bit set
   and each with one bit clear), and every batch is read back. The writes walk a one and a zero across
   ``bist_wdata`` with a full mask, then across ``bist_mask`` with every
   data bit flipped. All selects are then read once more at the 20
   addresses, so that a select which reaches another SRAM or port reads
   that one's words. A write and a read without ``bist_men`` follow, and
   neither is performed. Last, word 4 of each of the 16 segment places in
   every segment SRAM is set to all ones.
3. Backpressure and SRAM placement. One packet, with ``readout_ready``
   held low for 30, 45, 60 and 75 cycles inside the frames of copies 0 to
   3. Then, in BIST, word 4 of every segment place is read. Segments 0 to 7
   of the packet must be in ``u_segment_mem[0]`` with 0 in bits 63 to 48,
   and every other place must still hold all ones. A select that swaps
   two segment SRAMs in every BIST access passes step 2, because each read
   then goes to the SRAM that the write reached. This step shows it.
4. BIST against a packet. ``bist_en`` rises on copy 0 during the segments,
   on copy 1 during the integrity pass (``STATUS`` bit 1 is polled), and on
   copies 2 and 3 while the readout stalls with word 5 or 9 on offer.
   Copies 0 and 1 send nothing. Copies 2 and 3 hold the offered word for 40
   cycles, send it once ``readout_ready`` returns, and end the frame with
   the aborted frame word and ``readout_last``. ``STATUS`` shows bit 2
   alone while in BIST, and the next packet number counts the aborted
   packet.
5. Resets of one copy alone, in four packets. In packet k a write to
   ``THRESHOLD_B`` on copy k is raised, and ``rst_n_k`` falls at the first
   ``clk`` falling edge after the ``reg_clk`` edge that takes the request,
   before the compute side can serve it, for 10 cycles. In the same packet
   ``reg_rst_n`` of copy k + 1 (modulo 4) is low for two ``reg_clk``
   cycles during a read of ``SEGMENTS``. Copy k sends no frame, reads 0 in
   ``CONTROL``, reads the retried write back once, and restarts its packet
   numbers at 0 once configured again. The first access after the register
   port reset reads ``CONTROL`` unchanged, and that copy's frame is whole.
   The other copies' frames go on unchanged.
6. A last packet on all four copies.

Row results
~~~~~~~~~~~

The sign-off measures coverage and draws mutants at the row level from both
runs. Coverage counts every copy's RTL, with the four copies as one. The
mutants are drawn in the row's own wiring only, that is at the copies' pins,
because ``[[mutants.keep]]`` leaves the inside of ``sts_che`` to the macro's
own sign-off run.

================= ====================== ====================== ==========
Figure            ``row`` alone          ``row`` and ``ports``  Bar
================= ====================== ====================== ==========
Lines             91.9 % (761 of 828)    97.5 % (812 of 833)    90 %
Branches          88.9 % (328 of 369)    96.0 % (356 of 371)    90 %
Mutants caught    18 of 30               27 of 30               26 of 30
Simulated time    67 us                  67 us and 252 us
================= ====================== ====================== ==========

The two runs take about 1.7 s together. Both also passed by hand from three
random start states and from all ones, and in a four-state run. A second
draw of 30 mutants caught 29, and its survivor was again on ``scan_in``.

No port can show the three mutants that survive:

==================================== ==========================================
Mutant                               Reason
==================================== ==========================================
``scan_en_3`` stuck at 0             In the RTL ``scan_en`` reaches only the
                                     test enable of the clock gates. With
                                     ``scan_en`` at 0, as function mode
                                     requires, the mutant is the design itself.
                                     It could only show in scan shift, and the
                                     chains exist in the layout netlist alone.
``scan_in_3[3]`` stuck at 0,         ``scan_in`` is not connected in the RTL,
``scan_in_0[2]`` inverted            because the chains are stitched in the
                                     layout.
==================================== ==========================================

The row bench drives one ``clk`` and one ``reg_clk`` to all four copies, so
a phase offset between copies is not simulated. It never drives
``test_mode`` or ``scan_en``, and it checks the segment SRAM contents only
through word 4 of each segment place.

Reset state
-----------

``tb/reset_state_tb.sv`` runs the RTL with four-state values, so every flop
starts unknown (X) and only the resets can bring the design to a known
state. It uses the same SRAM and clock-gate models as the bench. Every
input is driven to a known value from time 0: ``readout_ready`` at 1 and
all other inputs at 0. Both resets are asserted at 1 ns, before the first
clock edge, held for four ``reg_clk`` cycles and released on a falling edge
of their own clock, so ``rst_n`` is low for 15 ``clk`` cycles. The run then
idles for 300 ``clk`` cycles, reads ``ID`` through the register port, and
idles for 100 more.

We count as control outputs the pins that a receiver acts on in every cycle
without a qualifier. Each is sampled on both edges of its own clock and must
be 0 or 1 from the point given below.

====================== ============================ ===============================
Output                 Checked from                 Reason
====================== ============================ ===============================
``readout_valid``,     third ``clk`` edge after     they qualify ``readout_data``
``readout_last``       ``rst_n`` rises
``cfg_ack``            third ``reg_clk`` edge after it ends the host handshake
                       ``reg_rst_n`` rises
``east_polarity``,     first ``clk`` edge           pass-through without reset,
``east_pulse``,                                     known one cycle after ``west_``
``east_segment_sync``,
``east_packet_sync``
``scan_out``           first ``clk`` edge           tied to 0 in the RTL
====================== ============================ ===============================

The data outputs are not counted, because a receiver reads each of them only
under its qualifier. ``readout_data`` has no reset and stays unknown until
the first word is offered, so it is checked only while ``readout_valid`` is
1, which never happens in this run. ``cfg_rdata`` is unknown until the first
read. It is checked while ``cfg_ack`` answers the read and must then equal
0x43484501. ``bist_rdata`` reads 0 after the compute reset, but this run
only reports it. The log counts the unknown bits of all three after the
resets, after the idle phase and at the end.

The RTL assertions stay on, and one that fails ends the run with a
simulator error. A run passes when the simulator exits with 0, reports no
error, and the last line of the log is ``RESET STATE PASS``.

================= =============== ================
Output            Unknown samples First known (ns)
================= =============== ================
``readout_valid`` 0               4.006
``readout_last``  0               4.006
``cfg_ack``       0               21.701
``east_*``        0               8.012
``scan_out``      0               4.006
================= =============== ================

The run covers 448 ``clk`` and 138 ``reg_clk`` cycles, of which about 430
``clk`` cycles lie inside the checked window, and takes well under a
second. The read is acknowledged four ``reg_clk`` cycles after the request,
with the right value. No assertion fired. The same bench was also run by
hand from random two-state starting values (seeds 1 to 8), with the resets
asserted at 1 ns or held low from time 0, and no output was unknown and no
assertion fired there either. The target does not repeat those runs.

The run leaves out everything but idle inputs and one read: packets, BIST,
scan, a reset of one domain alone and unknown values on the inputs. It runs
the RTL only, and a glitch between two clock edges is not seen.

Scan shift
----------

``tb/scan_shift_tb.sv`` shifts through all eight chains of the final netlist
(``build/sts_che/final.v``) at gate level. The cells are the kit's Verilog
models without their specify blocks, and the SRAMs are the kit's models
with ``FUNCTIONAL``. The bench reads the chain list that the stitch stage
writes (``build/sts_che/scan_chains.txt``), which gives each chain's index,
clock and length in flops, followed by its flops from ``scan_in`` to
``scan_out``. Only the header lines are used, and they must put chains 0 to
6 on ``clk`` and chain 7 on ``reg_clk``.

Both clocks run at 20 ns and in phase, and ``test_mode`` and ``scan_en`` are
1 throughout. Both resets are held low for the first three cycles and then
released, so the flops with a reset start at 0 and the others start
unknown. All chains shift together for twice the longest chain plus 16
cycles.

Chain c gets an 8-bit marker ``1110`` followed by c in three bits and a 0,
then ``0011`` repeated. Three ones in a row occur only in the marker, so a
chain that is short or long by any count, or a ``scan_out`` that carries
another chain, fails the comparison. Bit m is driven before rising edge m.
A chain of length L must therefore show bit m - L on its ``scan_out`` at the
falling edge before rising edge m, for every m from L on. Any mismatch or
unknown value there fails the run. For a failing chain the log gives the
delay at which the bits seen match the pattern, or -1 when none does.

On the final netlist all eight chains pass:

====== ======= ====== ========== ============
Chain  Clock   Length Seen after Bits checked
====== ======= ====== ========== ============
0      clk     813    813        831
1 to 6 clk     814    814        830 each
7      reg_clk 87     87         1,557
====== ======= ====== ========== ============

The run takes 1,644 shift cycles and about a second. While the bench was
written, two broken copies of the netlist of the first routed layout,
whose ``clk`` chains held 807 and 808 flops, were run. In one, the scan
data pin of flop 400 of chain 3 was tied to 0, and chain 3 failed with no
matching delay. In the other, flop 299 of chain 5 was bypassed, and chain 5
was seen after 807 cycles instead of 808. Both runs failed.

The run checks the count of flops in each chain and the wiring from pin to
pin, not the order of flops within a chain, so two flops swapped within one
chain would pass. Both clocks run together, so a flop clocked from the
other domain would pass too. It does not cover capture cycles (``scan_en``
at 0), the entry into and exit from test mode, or timing, since every cell
has zero delay and the hold of the chains is left to the sign-off timing.
A netlist with a clock tree can race in a zero-delay run. None did here,
and a race would show as a short chain.

Faults in our own checks
------------------------

Every check of our own has been seen to fail on a bad input. Each such
input is a ``[[fault]]`` of the sign-off configuration of its level
(``signoff/sts_che.faults.toml``, ``signoff/sts_che_row.faults.toml``),
planted by a patch or a script under ``tests/faults/`` in a copy of the
project, and the command's faults check runs the check on the clean copy,
where it must pass, and on the damaged one, where it must fail with the
given message.

============================= ================================================ ============================================
Check                         Fault                                            Failure seen
============================= ================================================ ============================================
``make check-clock``          one SRAM clock pin behind a delay cell, after    skew 0.725 ns (tree) and 0.672 ns (routed)
                              the tree and after routing                       over the 0.6 ns limit
``flow/check_floorplan.py``   ``east_segment_sync`` one track off its west     the pair no longer at the same offset
                              partner
``flow/check_views.py``       the slow view's clock-to-output tables in the    fast arcs equal to the slow ones
                              fast view
scan shift                    scan data pin of flop 400 of chain 3 left open   chain 3 unknown, 1 of 8 chains fails
four-state reset              ``readout_last`` without its reset               ``readout_last`` unknown after reset
``make check-row``            one seam arc of the slow view 10% long           views and flat 402 ps apart at each seam
``flow/check_seams.py``       copy 1 one grid step north in the row GDS        rails do not line up at two seams
``make check-row-drc``        a 0.1 um Metal3 square across the second seam    the kit's deck finds it in that strip
============================= ================================================ ============================================

The two checks of the hand-off set were seen to fail on damaged copies run
by hand, not as faults of the sign-off configuration. ``make check-handoff``
failed on a hand-off SDC whose sample ``-max`` delay at the slow corner was
10 ps short (setup 2.0022 against 1.9922 ns), and ``make check-lef`` on a LEF
with one pin moved by 5 nm, one obstruction narrowed, a wrong size, an
unknown statement, and on a GDS with a pin label renamed and a stray Metal4
square.

Release 1.1
-----------

Release 1.1 adds the full-scale flag (header bit 4) and raises the ID to
0x43484502. Its bench is the 1.0 bench with the patch ``eco/tb.patch``,
written from the specification without the RTL patch, and make applies it
to a copy with the RTL and model patches (``make eco-sources``). The 1.0
bench, vectors and model stay as they are and keep passing on the 1.0 RTL.
The patched bench reads the vectors that the patched model writes into
the copy, and it runs at LAGS = 64 only, as the 1.0 bench does.

Every run of the patched bench checks bit 4 of every frame against the
model's header, cut and lossy frames included, and checks that a frame
with a final tap at 0x7FFF or 0x8000 carries the bit, since pass 2 of the
last segment writes every final tap. The ID tests expect 0x43484502, and
``reset_compute`` also reads the ID right after a compute reset. Four runs
are new, so the bench has twelve:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Checks
     - Covers
   * - ``full_scale``
     - Eleven packets of 20 segments, each named by its main hit:
       clipped to 0x7FFF and to 0x8000 on I and on Q, at taps 0, 30, 33
       and 63 in the last segment, at taps 63 and 0 in segment 18 with the
       tap below full scale again at the end, taps landing exactly on
       0x7FFF (tap 17) and 0x8000 (tap 46) without clipping, all with bit
       4 at 1. Taps 0 and 63 ending at 0x7FFE and 0x8001 on both parts,
       and two first segments at their largest taps (every lag sum at
       2047 and -2048), with bit 4 at 0. Then three packets of two
       segments whose integrity result words hold a half at 0x7FFF or
       0x8000, with bit 4 at 0.
     - Specification: Pass 2, Result slots. Review C1.
   * - ``full_scale_syncs``
     - A clipped packet dropped by a packet sync after its clip was written
       (no frame, one more dropped packet, the next frame at 0). Packet
       syncs in the integrity pass at N = 0 and N = 19 after a clip in the
       last segment and in segment 18 (the cut frame at 1, the next at 0).
       A compute reset with a flagged frame on offer and a clipped packet
       running: the packet sync after it is ignored (no frame, ``STATUS``
       and ``COUNTS`` 0), the ID reads 0x43484502, and after ``enable`` is
       written again the first packet is number 0 with bit 4 at 0, and a
       clipped one after it at 1.
     - Interface: Requests that meet. Review C6, C7.
   * - ``full_scale_slots``
     - Two finished frames with different flags waiting in the two slots
       through a stall, either way round, each read out with its own bit.
       A third packet replacing a waiting frame, both ways round: the frame
       sent carries the replacement's bit and the overrun bit. ``bist_en``
       with a frame at 0 on offer and a flagged one waiting (the aborted
       frame word exact, the waiting frame never seen, the next packet at
       0), and ``bist_en`` during a flagged frame (its words before the
       abort carry the bit, the aborted frame word does not).
     - Interface: Requests that meet.
   * - ``full_scale_near``
     - Eight packets of 20 segments in which 16 taps climb to a part one
       bit away from full scale: 0x7FFF and 0x8000 with each of bits 0 to
       14 inverted, on I and Q of even and odd taps (120 values, each
       written in segments 18 and 19), no part ever at full scale, and
       bit 4 at 0 in every frame. The bench names each value and checks
       that it is in its packet's frame.
     - Specification: Pass 2. Mutants of the flag compare (seed 3 draw).

On the patched RTL the sign-off run of ``sts_che_eco1`` passes design,
bench (12 runs), coverage (99.29% of lines and 98.67% of branches, with
the same uncovered points as at 1.0, so the new logic is covered) and
mutants (29 of 30, 19 of 20, the survivors of 1.0). The command's draw
comes from each expression's own text and falls nowhere in the new flag
logic, so we ran three more draws (``--seed``) on the patched RTL. The
draw of seed 3 held a survivor in the new compare (one bit of a part's
comparison stuck, so that a part one bit away from full scale would set
the flag), which ``full_scale_near`` now catches. Every draw passes the
bars:

=========== ========== ========== ===================================================
Draw        All        Control    Survivors
=========== ========== ========== ===================================================
default     29 of 30   19 of 20   the two of 1.0 (section Mutant survivors)
seed 2      26 of 30   19 of 20   ``u_reg_clk_reset_sync.meta`` never reset,
                                  ``!sram_quiet`` stuck at 1 in ``u_bist.read1``,
                                  ``u_tracking.issue_pass`` never reset, the
                                  ``discard_slot`` compare inverted in the slot
                                  state, a ``COUNTS`` clear field compare stuck at 1
seed 3      29 of 30   19 of 20   ``u_integrity.final_segment[5]`` inverted, a bit of
                                  ``echo_count`` stuck (the flag compare's
                                  survivor is caught since ``full_scale_near``)
seed 4      28 of 30   15 of 20   ``u_control.segment_index[1]`` inverted, the
                                  ``test_mode`` bypass of the compute reset
                                  synchronizer, ``older_ready`` stuck at 0 in the
                                  slot choice, ``collect_next`` stuck at 1,
                                  ``tracking_busy`` stuck at 0, the latency
                                  counter's increment, ``reset_done`` stuck at 1 in
                                  the register port's serve condition
=========== ========== ========== ===================================================

Every survivor of seeds 2 to 4 is in 1.0 logic that the ECO leaves alone.
They are weaknesses of the 1.0 bench found by these draws, and no test was
added for them here. The patched bench fails on the 1.0 RTL in its three
ID tests and all four new runs.

The row bench is patched for the new ID and reads the 1.1 row vectors
(``eco/row_tb.patch``). It compares the whole header of every frame with
the vectors, but the row case reaches no full-scale tap, so in the row
bit 4 is only seen to stay 0.

Our own checks run on the ECO as on 1.0, each with its fault
(``signoff/sts_che_eco1.faults.toml``): insertion and skew after routing
(the ECO builds no tree, so the tree fault is planted after routing only),
floorplan and scan targets on the ECO's layout, the views, the scan shift
through the ECO's chains (chain 2 now 817 flops) and the four-state reset
of the patched RTL, whose bench expects the new ID (``eco/reset_state.patch``).
``make check-start`` failed once with one digit of the recorded 1.0
checksum changed, ``make eco-frozen`` failed when the ECO's change list no
longer matched the committed [frozen] table, and ``make compare-lef``
failed on a copy of the 1.1 LEF with one pin shape of ``clk`` moved.

Weaknesses found while writing the bench: the model's case
``full_scale_syncs`` drops its first packet 60 cycles into segment 19,
before pass 2 of segment 18 has written its clip, so the bench repeats the
drop 40 cycles after that write. The new runs count on S = 20 and on the
packet order of the three new cases, so a regenerated case fails them
loudly. An ignored packet sync (``enable`` at 0) during a flagged packet is
not run; the specification settles it, since only an accepted sync clears
the flag. No case writes 0x8000 on the in-phase part of an even tap or
0x7FFF on the quadrature part of an odd tap, so a fault that loses only
that sign on those parts would survive. The values of ``full_scale_near``
written in segment 18 go to a combined copy that no frame shows, so they
are seen only through bit 4.

Release 1.2
-----------

Release 1.2 must behave as 1.1 at every port, except for its readout after
BIST (specification, Readout), so its bench is the locked 1.1 bench,
unchanged, on the 1.2 RTL (``make bench-lp``, twelve runs, segment update
109 cycles). The sign-off run of ``sts_che_lp`` runs the same
twelve runs on the synthesized and the routed netlist, ``bist`` among them,
which is the run that the read gates and the BIST port gates (design review,
P2 and P3) must pass. Our own equivalence step proves the routed 1.2 netlist
equal to the 1.2 RTL, and the command's equiv and rtl checks pass. The 1.2
RTL is not proved equal to the 1.1 RTL: the equivalence step finds the
intended difference at the SRAMs' BIST address, data and mask pins while
BIST is off (tools/README.rst, Equivalence), so the locked bench is the
referee between the releases.

Extra bench
~~~~~~~~~~~

The three weaknesses listed above for 1.1, and two mutant survivors of the
1.2 draw, get tests of their own in an extra bench. It is the release bench
copied with a small patch (``tests/extra/sts_che_extra_tb.patch``) that adds
the tests of ``tests/extra/`` and reads cases that
``tests/extra/extra_cases.py`` writes at build time from the 1.1 model.
``make extra-sources`` writes both releases' copies. The sign-off runs of
``sts_che_eco1`` and ``sts_che_lp`` and of their rows count the extra runs
for coverage and mutants (``[[extra_bench]]``), and ``make signoff`` runs
them on each routed netlist as well, since the command never runs an extra
bench at gate level.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Checks
     - Covers
   * - ``full_scale_parts``
     - Seven packets whose final taps write 0x8000 on the in-phase part of
       even taps and 0x7FFF on the quadrature part of odd taps, among
       others, with every frame word and header against the model, and copy
       A of the combined CIR read back through the BIST port after each
       packet, which also shows the values that segment 18 writes and no
       frame carries.
     - The 1.1 weakness of the missing part and sign.
   * - ``full_scale_ignored``
     - Three packet syncs ignored (``enable`` at 0) during a flagged packet:
       packet number stays 1, ``COUNTS`` 0, the frame complete with bit 4
       at 1, and the next packet after ``enable`` is set has bit 4 at 0.
     - Specification: only an accepted sync clears the flag.
   * - ``row_full_scale``
     - A row case in which copies 0, 1 and 3 reach full scale in packet 0
       and copy 2 one LSB short, and only copy 2 in packet 1. Bit 4 of
       every header of every copy is recorded and compared.
     - The 1.1 row weakness: bit 4 seen at 1 in the row.
   * - ``loop_gains``
     - Three packets of 12 segments with strong drift and k1, k2 of 2 and
       4, 0 and 1, 6 and 2, with ``LOOP`` written between packets. The
       generator checks that the frames change when bit 0 of k1 is set.
     - Survivor 22 of the 1.2 draw.
   * - ``count_saturation``
     - 300 packets dropped before their first segment, then the segment
       sync held high over three packets, so that two ``COUNTS`` fields
       pass 255. ``COUNTS`` must read 0xFF00FFFF, and 0xFF00FF00 after
       field 0 is cleared.
     - Survivor 93 of the 1.2 draw.

Every extra run passes on the 1.1 RTL, the 1.2 RTL, the 1.1 routed netlist
(the three full-scale runs) and the 1.2 routed netlist. Each was seen to
fail on a bad input: ``full_scale_parts`` and ``full_scale_ignored`` on an
RTL copy whose flag compare misses 0x8000 on even in-phase and 0x7FFF on odd
quadrature parts and whose flag also clears on an ignored sync, a copy that
the twelve locked runs pass (``BENCH FAIL full_scale_parts: frame of packet
0: tap 2 is 8000 but header 00141480 has bit 4 at 0``), ``row_full_scale``
on a row whose copies tie bit 4 to 0, both macro runs on a 1.2 netlist with
the slot's flag flop cut, and the two survivor runs on their mutants
(``loop_gains FAIL: frame of packet 0 (loop_gains): word 1 is ffcf006c,
expected ffa20051``; ``count_saturation FAIL: COUNTS after
count_saturation: register 07 reads ff00ff7d, expected ff00ffff``). The two
faults of the first RTL copy sit in one copy, so each macro run was not seen
to fail on a fault of its own alone. The patched copies keep the twelve
release runs, but they read our cases, so only our runs work in them.

Readout after BIST
~~~~~~~~~~~~~~~~~~

The readout repair of 1.2 has four runs of its own in another copy of the
release bench (``tests/readout/sts_che_readout_tb.patch`` and
``tests/readout/readout_bist_tests.svh``), written from the interface
description. Every run starts from a compute reset and plays packets of
hashed samples, S = 2 or 1, LAGS = 64. Each frame is compared word for
word with the frame of the same packet in a reference run without BIST or
stalls, and each run checks the frame lengths, ``readout_last``, the packet
order, header bit 6, the lost results in ``COUNTS`` and the next packet
number.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Checks
   * - ``bist_held_header``, ``bist_held_middle``, ``bist_held_last``
     - The receiver holds word 0, 30 or 66 of a frame while ``bist_en`` is
       1 for four cycles. Four cases each: one or two packets finish before
       the held word moves, each with and without a stall at word 20 of the
       next frame while two more packets finish (one or two lost results,
       bit 6 in the frame that survives).
   * - ``bist_overrun_sweep``
     - Packet A's frame is held at word 54, B and C finish and C replaces B,
       then A's last word moves in cycle r. ``bist_en`` rises at the pin in
       each cycle from r - 3 to r + 6, for six cycles. One lost result in
       ``COUNTS``. When C's header reached the port, it carries bit 6 and
       ends with the aborted word, and packet D's header has bit 6 at 0;
       otherwise D's header carries it. Up to r, C must never appear.

The sign-off run of ``sts_che_lp`` counts the four runs for coverage and
mutants (``[[extra_bench]]``), and ``make readout-gates-lp-final`` runs them
on the routed netlist. ``make readout-bench-unrepaired`` runs them on the
1.2 RTL without the repair and passes only if every one of them fails
there, which all four do (a frame of 93 words where 67 were expected, and
header 03010180 where 030101c0 was expected). While a frame that BIST cut
is still on offer, the repaired readout already fetches the next frame, so
the bench's count of SRAM reads for each frame is switched off from the
BIST pulse until the first frame after it has been taken.

Weaknesses: the reference frames come from the design itself, not from the
model, so a fault that spoils every frame alike is left to the locked
bench. The held positions, the stall point and the pulse lengths are
fixed, no BIST request is made during the pulse, and from r + 1 on the
sweep accepts either outcome as long as bit 6 reaches the port exactly
once. The case with one packet behind the held word and no stall passes on
the unrepaired RTL too.

Mutant survivors of the 1.2 draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command's draw on the 1.2 RTL left three survivors before the extra
bench (29 of 30 and 18 of 20 in the sign-off run at ``1278a90``). With the
extra bench the same draw catches 30 of 30 and 19 of 20 in the release run
of ``8101f56`` and again in that of ``7c4980d``, and only survivor 92 is left:

- 22, ``u_control.k1[0]`` stuck at 1. Every release case programs k1 = 1,
  and the register run's write of ``LOOP`` acts only on a packet whose
  result words it does not check, so an even k1 never reached the loop.
  ``loop_gains`` now catches it.
- 93, the ``count != 8'hff`` term of the enable of the gate of ``COUNTS``
  field 0 stuck at 1. The gate took the place of the saturating load
  enable, so the field wraps to 0 at its 256th event instead of holding
  0xFF. No release case counts more than a few events. ``count_saturation``
  now catches it.
- 92, ``tracking_busy`` never cleared after an update. No port shows it. The
  flag only lets the latency counter run on between updates, every update
  reloads the counter at its start, and ``LATENCY`` samples it at the
  update's last write, so frames, ``STATUS``, ``LATENCY`` and the SRAM
  accesses stay the same. The design's own assertions see it (``che_dump``
  and ``che_tracking``), but the command's mutant runs leave assertions out.

A gate enable stuck at 1 costs power only where the gated bank's D input
is the value that 1.1 loaded on every edge anyway, so no port can show it.
That holds for the read gates of the SRAM wrappers (``read_taken``,
``a_read_taken``, ``b_read_taken``), the dump pair gate, the BIST port gate
(``bist_en || bist_active``), the latency gate, the register port's held
gate and its read data gate. The last one samples ``read_hold`` on every
``reg_clk`` edge when stuck open, which breaks the qualified crossing
without a change at any port, so simulation cannot see it. Where the gate
took the place of a load enable, a stuck enable changes function and must
be caught: the BIST read data gate, the packet gate in ``u_control``, the
segment gate in ``u_tracking``, the two result slot gates and the four
``COUNTS`` field gates, whose D inputs load without a condition. The
command's default draw on 1.2 fell on one of these (survivor 93), which the
extra bench now catches. Such enable mutants in the other banks were not
drawn, so their detection is by reasoning, not by a run.

Our own checks run on the 1.2 layout as on 1.0, each with its fault
(``signoff/sts_che_lp.faults.toml``): insertion and skew after the tree and
after routing (the late SRAM clock with two delay cells, because the 1.2
tree takes that pin 0.39 ns ahead of the latest register and one cell left
the routed skew at 0.583 ns), floorplan and scan targets on the level's own
floorplan, the views, the scan shift through the 1.2 chains and the
four-state reset of the 1.2 RTL.

Running
-------

``make -f tb/bench.mk bench`` builds the bench and runs the eight runs, and
``make -f tb/bench.mk bench-row`` does the same for the row. Logs go to
``build/bench/``. The simulator build reads the RTL list of the design
description, the PDK's own SRAM models in place with ``FUNCTIONAL``
defined, and a behavioural model of the clock-gate cell
(``tb/cells/sg13g2_slgcp_1.v``), which serves our own runs only because the
sign-off brings its own cell models. For the top-level bench the SRAM macro
files give way to ``tb/sram_models.sv`` around the PDK's functional cores,
as in the sign-off runs. A run that fails on the
current RTL is listed in ``signoff/pending``, the project's one list of
open items.

``make -f tb/bench.mk reset-state`` and ``make -f tb/bench.mk scan-shift``
run the two checks above, with logs in ``build/verif/``. The scan shift
takes another netlist and chain list through ``SCAN_NETLIST`` and
``SCAN_CHAIN_LIST``, and it fails when either file is missing.

Not covered
-----------

The bench never drives ``test_mode`` or ``scan_en``, so scan is left to the
scan shift simulation. The SRAM monitors judge function mode alone, and the
row bench does not arm them. The segment update counts are held in
``workload`` and ``drift`` only, and the integrity pass counts only where
``readout_ready`` stays high and no frame is lost, because elsewhere the
bench cannot tell which pass an access belongs to. The stop rule covers only
the packet syncs that the bench knows to be accepted. At LAGS = 64 every
segment word is below LAGS/2, so that address rule cannot fail. The bench runs no netlist, and coverage and mutants
are judged by the sign-off. The ``COUNTS`` rule that an increment in the
cycle of a clearing write is lost is not checked, because the register port
cannot place a write in a chosen ``clk`` cycle.
