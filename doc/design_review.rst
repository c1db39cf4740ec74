Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was read against the
plan later. Each row below gives the case that breaks, its severity, what
the specification now says, and the testbench run (``+test=NAME`` of the
top-level testbench, or the row testbench) or flow run that covers it.
Flow runs are recorded in runs/.

First review
------------

==== ======== ================================================ ================================================ ==========================
Case Severity Failing case                                     Fix, or reason for none                          Covered by
==== ======== ================================================ ================================================ ==========================
O1   minor    Phasors 2^10 apart normalize to the same         The shift count goes into the magnitude key      ``drift``, ``workload``
              mantissa and get the same weight.                (specification, Magnitude key and weight); the   (weights 0 to 3 occur);
                                                               CORDIC gain is inside the threshold units.       model tests
O2   minor    ``cfg_rdata`` launched from ``clk`` but budgeted ``reg_clk`` flops capture the read data on the   ``registers``;
              on ``reg_clk``.                                  synchronized acknowledge.                        func constraints
O3   minor    Under 3 um beside the segment SRAMs.             10 um halos, strips sized from what is left.     floorplan check
E1   serious  ``bist_en`` rising during pass 2 switches the    ``bist_en`` aborts the packet and idles the      ``bist``
              SRAMs mid-write.                                 units; SRAM enables are 0 from one cycle before
                                                               to one cycle after each BIST enable change.
E2   serious  A compute reset alone loses the row position,    ``CONTROL.enable`` resets to 0 and packet syncs  ``reset_compute``
              so every lag reads 4 chips early.                are ignored until software enables the copy.
E3   serious  A compute reset during an access repeats it or   The compute reset flag crosses to ``reg_clk``,   ``reset_compute``
              acknowledges the next one with old data.         ``cfg_ack`` stays low, and only a fresh request
                                                               rise is served.
E4   serious  A stalled readout lets packet N+1 overwrite N.   Two result slots, packet number in the header,   ``backpressure``
                                                               overrun bit.
E5   serious  A packet sync during the integrity pass loses    The sync stops the pass and the header says the  ``edges``
              segments or stops the pass unannounced.          check is incomplete.
E6   minor    P = 0 gives a meaningless angle.                 Weight 0 gives no phase error.                   ``drift`` (empty segments)
E7   minor    A 65th segment overwrites segment 0.             Segments after S are ignored and counted.        ``edges``
E8   minor    A segment sync during pass 2 overwrites the      A segment runs 128 cycles; a sync inside one is  ``edges``
              dump bank.                                       ignored and counted.
E9   minor    Leaving test mode starts from scan state.        Both resets must be asserted across every        documented only
                                                               ``test_mode`` change (interface, Clocks).        (a rule for the chip)
B1   serious  The logic did not fit the south band.            Facing SRAM pairs, tracking beside the combined  placement run
                                                               SRAMs, pipelines beside the segment SRAMs.
B2   serious  The seam check cannot agree within 50 ps.        Views written with the 5% derates, no derate on  ``make check-row`` (run
                                                               the copies in the row.                           record Seam timing from
                                                                                                                the views and flat):
                                                                                                                14.2 ps at worst
B3   serious  Sixteen multipliers put the design near 40,000   Eight multipliers serve both passes; LAGS is set synthesis run (cell
              cells.                                           from the first synthesis.                        counts per unit)
B4   minor    Two CORDIC iterations a cycle miss the period.   One iteration a cycle.                           placement timing run
B5   minor    The 1P read path keeps about 0.65 ns.            Read registers right at DOUT.                    placement timing run
B6   minor    Pins mirrored against the units.                 One west-to-east order that follows the units.   floorplan check
B7   minor    IR split to a level with no metal.               Rails and straps meet at the seams; the macro    sign-off ir at the
                                                               is fed at the chip's TopMetal2 crossings.        TopMetal2 crossings
                                                                                                                (0.07%); ``make row``
                                                                                                                seam check
==== ======== ================================================ ================================================ ==========================

Second review
-------------

These cases were read against the plan, without a run. Each one held for
the plan as it then stood.

==== ======== ================================================ ================================================ ==========================
Case Severity Failing case                                     Fix, or reason for none                          Covered by
==== ======== ================================================ ================================================ ==========================
R1   serious  A compute reset during an access either hangs    The compute side holds its reset flag until the  ``reset_compute``
              the port (a held request is never served) or     ``reg_clk`` side echoes it with a toggling echo
              serves an acknowledged access twice.             (a level echo left over from an earlier reset
                                                               could clear a later flag); the ``reg_clk`` side
                                                               lowers its request and retries only an access
                                                               that was not acknowledged.
R2   serious  A view written with late derates launches the    For hold across a seam, the row derates the      ``make check-row``: hold
              seam path 135 to 270 ps late, so hold looks      copies' delay arcs by the early-to-late ratio    by views and flat within
              better than flat timing.                         (0.95/1.05) and leaves their check arcs alone;   1 ps at every corner
                                                               the integration notes require the same. The
                                                               view writer leaves its clock-to-output arcs
                                                               plain, so they are scaled by 1.05 after writing.
R3   serious  SRAM clocks taken 0.7 ns early already break     The SRAM clock offset stays within the skew      ``make check-clock`` (run
              the 0.6 ns skew limit.                           limit after the leaf spread; delay cells in the  record Early SRAM clock):
                                                               channels cover the remaining SRAM input hold.    0.34 to 0.42 ns early,
                                                                                                                skew 0.418 ns
R4   serious  ``bist_en`` during a frame drops valid without   The offered word stays until taken, then an      ``bist``
              a transfer and never ends the frame.             aborted frame word with ``readout_last``.
R5   serious  A third finished packet overwrites the slot      The streaming slot is never claimed; the         ``backpressure``
              being read out, or the choice is left open.      waiting one is replaced and the loss counted.
R6   serious  Nothing marks the end of an STS shorter than     Register ``SEGMENTS`` (1 to 64), sampled at      ``drift`` (S = 32),
              64 segments.                                     packet sync; segment S's update ends the STS.    ``edges``
==== ======== ================================================ ================================================ ==========================

Release 1.1 ECO plan
--------------------

The plan of the release 1.1 ECO (the full-scale flag and the new ID, made
on the routed 1.0 layout) was read against the RTL before the edit. The
cases below are the ones it found, with what the plan does now.

==== ======== ================================================ ================================================ ==========================
Case Severity Failing case                                     Fix, or reason for none                          Covered by
==== ======== ================================================ ================================================ ==========================
C1   serious  Boundary cases placed in a first segment can     The old value is 0 and the rounded term is at    ``full_scale`` (packets 0
              never reach full scale, so the tests would       most 2,892, so the cases sit in segments 18 and  to 8 in later segments;
              show nothing.                                    19 of 20-segment packets; a first segment is     9 and 10 first segments
                                                               only checked to leave bit 4 at 0.                at their largest); model
                                                                                                                tests
C2   serious  The ECO cannot show that it starts from the 1.0  The SHA-256 of the rebuilt 1.0 DEF and GDS is    ``make check-start``
              layout without a reference for the rebuilt DEF.  committed (GDS written without timestamps), and
                                                               every ECO run compares first.
C3   minor    Bounds on rerouted nets and fillers taken from   The router also rebuilds neighbours' wires, so   goals of ``sts_che_eco1``
              the patch alone are too tight.                   the bounds come from the plan's counted trial    (run record ECO of
                                                               (511 nets); fill is counted in the ECO's own     release 1.1, trial 3)
                                                               summary, since the command counts none.
C4   minor    Removed cells and new flops fail [frozen]        They are listed under ``except``, generated      sign-off, frozen
              placement and clock_tree.                        from the ECO's change list, which make holds to
                                                               the committed table.
C5   minor    ``make check-lef`` compares a LEF with its own   ``make compare-lef`` compares the 1.1 LEF with   ``make compare-lef``
              GDS, not with the previous release's LEF.        the 1.0 LEF of the same run (size, pins,
                                                               antenna figures, obstructions, bytes).
C6   minor    A packet sync right after a compute reset does   The reset clears ``CONTROL.enable``, so that     ``full_scale_syncs``
              not start a packet, so a test that expects its   sync is ignored; the test checks that outcome
              frame fails.                                     and bit 4 of the first packet after enable is
                                                               written again.
C7   minor    A packet sync during the integrity pass comes    The frame carries the flag of all S segments,    ``full_scale_syncs``
              after pass 2 of every segment, so the frame      whatever the number checked (interface,
              cannot carry a partial flag.                     Requests that meet).
==== ======== ================================================ ================================================ ==========================

Release 1.2 power plan
----------------------

The power recovery plan of release 1.2 (the 1.1 function with its idle
register banks behind clock gates, on a new layout) was read against the
requirements, the release 1.0 RTL, the 1.1 patch and the measured power
split. The cases below are the ones it found, with what the plan does now.

==== ======== ================================================ ================================================ ==========================
Case Severity Failing case                                     Fix, or reason for none                          Covered by
==== ======== ================================================ ================================================ ==========================
P1   serious  The largest bank of the first plan, the tracking That bank is dropped. The estimate is rebuilt    power report by bank duty
              multiplier pipeline and pair sums (about 580     from each bank's duty on the workload, the       (Power of sts_che_eco1,
              flops, 2.2 mW), already sits behind gates that   tracking registers loaded once a segment and     and Power of sts_che_lp,
              its valid stages open, and it is busy while      leaf sizing are added, and the goal is 26.5 mW.  Register banks, with the
              clocked. The named banks without it save about                                                    multiplier banks gated in
              5.2 mW at the workload's duty, so 1.2 lands near                                                  both). Run 1 of Power runs
              27.1 mW against the first goal of 26.0 mW.                                                        of the 1.2 layout reads
                                                                                                                26.29 mW
P2   serious  With the read registers' gates opened by         Each read register's gate opens on the read      ``bist`` on the 1.2 RTL
              functional reads only, a BIST read of a segment  strobe as the macro sees it after its BIST       (``make bench-lp``) and on
              SRAM reaches DOUT, but ``read_data`` keeps the   select, port by port, from a flop that registers the 1.2 netlists in the
              last integrity word and ``bist_rdata`` fails its it (specification, Clock gating).                gate-level runs of the
              check four cycles after the read. BIST runs with                                                  sign-off of ``sts_che_lp``
              ``test_mode`` at 0, so the scan force never                                                       (synthesized and routed,
              opens the gate.                                                                                   both pass)
P3   serious  One gate over the whole BIST port stops its own  The control flops stay on the free-running       as P2
              sequencer. Opened by ``bist_en`` or the quiet    clock. The address, data, mask and select flops
              stages, it closes on the edge at which ``q4``    are gated by ``bist_en`` or BIST active, and the
              and ``sram_quiet`` would clear, so the control   read data by its read stage.
              stays idle and every SRAM enable stays low.
              Opened by the registered active flag, it never
              lets BIST start.
P4   minor    The plan's power split left out other buffers    The group (0.8 mW) is added.                     power report by group
              and inverters, so its groups did not add up to                                                    (Power of sts_che_eco1 and
              the 32.3 mW measured for 1.1.                                                                     Power of sts_che_lp, By
                                                                                                                group), whose groups add
                                                                                                                up to the total
P5   minor    Behind gates the read registers get new clock    The SRAM clock advance is measured again on      clock check after routing,
              leaves, so the early SRAM clock's lead over the  the first 1.2 tree.                              run 1 of Power runs of the
              register leaves, measured on the 1.0 tree (0.34                                                   1.2 layout (skew 0.439
              to 0.42 ns), says nothing of the 1.2 tree.                                                        ns); the sign-off layout
                                                                                                                is that layout rebuilt
P6   minor    The locked bench has the command's twelve runs,  New tests go in files of their own, and a test   extra bench: three tests
              and an extra bench counts for coverage and       that must pass at gate level also runs in a      of our own, run by the
              mutants only and never runs on the netlist, so a gate-level script of our own.                    sign-off on the RTL and by
              new test placed there would go unchecked at gate                                                  ``make extra-gates-lp-final``
              level.                                                                                            and ``extra-gates-row-lp-
                                                                                                                final`` on the routed
                                                                                                                netlist
P7   minor    A top module renamed after the new level would   ``sts_che_lp`` is a level name only, and the top ``make bench-lp`` and
              not drop into the chip in place of ``sts_che``.  module stays ``sts_che``.                        ``make lp-layout`` build
                                                                                                                ``sts_che`` from the 1.2
                                                                                                                sources
P8   minor    A new ID for 1.2 would tell software of a change ``ID`` stays 0x43484502, because software sees   ``registers``,
              that it cannot see.                              no change. The chip's revision register and the  ``reset_compute``,
                                                               hand-off checksums tell the releases apart.      ``reset_register`` and
                                                                                                                ``full_scale_syncs`` read
                                                                                                                the ID on the 1.2 RTL
                                                                                                                (``make bench-lp``). The
                                                                                                                1.2 hand-off checksums are
                                                                                                                in the release note
P9   minor    Gating the input stage's unused delay stages by  Not gated in 1.2. Gating them needs a specified  Power of sts_che_lp,
              row position changes which samples a copy takes  rule and a test of its own.                      Register banks:
              in the first cycles after a row-position write.                                                   ``u_input.delay_line``
                                                                                                                (144 flops) without a gate
==== ======== ================================================ ================================================ ==========================
