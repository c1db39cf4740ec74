Flow runs
=========

Each row is a run of the flow that decided something, and each has a short
record of its own in this folder under the title given here, unless a note
says otherwise. Timing is at the slow corner (1.08 V, 125 C) under the
functional constraints, with their uncertainties and 5% derates, estimated
parasitics and ideal clocks, or extracted wires and the built clock tree
for a routed run. Hold before the clock tree is shown for the record only.
Overflow is the density overflow at the end of global placement, and for a
routed run the count of global route edges with more wires than tracks.
DRC is the router's violation count after detailed routing. Area is the
cells and SRAMs together after repair, or after routing without fill for a
routed run. A dash marks a figure that the run did not produce or that was
not kept.

====================================================== ========= ========= ======== ========= ======== ===== =====
Run                                                    Stage     WNS (ns)  TNS (ns) Hold (ns) Overflow DRC   Area
                                                                                                             (mm2)
====================================================== ========= ========= ======== ========= ======== ===== =====
First synthesis and the outline                        synthesis +0.17 (1) 0        \-        \-       \-    1.287
Views shared with sign-off (kit views)                 repair    +0.597    0        -0.64     \-       \-    \-
SRAM read registers, placed by the tool                repair    +0.381    0        -0.64     0.10     \-    1.411
SRAM read registers, at the DOUT pins                  repair    +0.462    0        -0.62     0.10     \-    1.410
1P SRAM view, the kit's                                repair    +0.405    0        -0.62     0.10     \-    1.411
Early sign-off check of the constraints                repair    \-        \-       \-        \-       \-    \-
Extraction rules for the views                         views     -8.066(2) \-       -0.256    \-       \-    \-
Seam timing from the views and flat                    row check \-  (3)   \-       \-        \-       \-    \-
SRAM channels at global route                          grt       +0.874    0        +0.168    0        \-    \-
Early SRAM clock                                       route     +0.670    0        +0.163    0        0     1.430
Layout sign-off, first routed layout                   sign-off  +0.465(4) 0        +0.035    0        0     1.430
Register bus held on reg_clk, hold at both corners (6) route     +0.776    0        +0.078(5) 0        0     1.438
Register bus held on reg_clk, hold at both corners (6) sign-off  +0.798(4) 0        +0.044    0        0     1.438
Row sign-off with routed joints (7)                    sign-off  -0.520    \-       -1.580    0        0     \-
Release 1.0, macro (8)                                 sign-off  +0.798(4) 0        +0.044    0        0     1.438
Release 1.0, row (8)                                   sign-off  -0.520    \-       -1.580    0        0     \-
ECO of release 1.1, trial 1 (9)                        sign-off  +0.797(4) 0        +0.044    0        0     1.439
ECO of release 1.1, trial 2 (9)                        route     +0.775    0        +0.078(5) 0        0     \-
ECO of release 1.1, trial 3 (9)                        route     +0.775    0        +0.078(5) 0        0     1.439
ECO of release 1.1, trial 3, macro (9)                 sign-off  +0.737(4) 0        +0.044    0        0     1.439
ECO of release 1.1, trial 3, row (9)                   sign-off  -0.520    \-       -1.581    0        0     \-
Release 1.1, 1.0 macro (10)                            sign-off  +0.798(4) 0        +0.044    0        0     1.438
Release 1.1, 1.0 row (10)                              sign-off  -0.520    \-       -1.580    0        0     \-
Release 1.1, macro (10)                                sign-off  +0.737(4) 0        +0.044    0        0     1.439
Release 1.1, row (10)                                  sign-off  -0.520    \-       -1.581    0        0     \-
Release 1.1 at dcc0525, 1.0 macro (11)                 sign-off  +0.798(4) 0        +0.044    0        0     1.438
Release 1.1 at dcc0525, 1.0 row (11)                   sign-off  -0.520    \-       -1.580    0        0     \-
Release 1.1 at dcc0525, macro (11)                     sign-off  +0.737(4) 0        +0.044    0        0     1.439
Release 1.1 at dcc0525, row (11)                       sign-off  -0.520    \-       -1.581    0        0     \-
Release 1.1 at 9b553ec, 1.0 macro (12)                 sign-off  +0.798(4) 0        +0.044    0        0     1.438
Release 1.1 at 9b553ec, 1.0 row (12)                   sign-off  -0.520    \-       -1.580    0        0     \-
Release 1.1 at 9b553ec, macro (12)                     sign-off  +0.737(4) 0        +0.044    0        0     1.439
Release 1.1 at 9b553ec, row (12)                       sign-off  -0.520    \-       -1.581    0        0     \-
Release 1.1 at 480a0e2, 1.0 macro (13)                 sign-off  +0.798(4) 0        +0.044    0        0     1.438
Release 1.1 at 480a0e2, 1.0 row (13)                   sign-off  -0.520    \-       -1.580    0        0     \-
Release 1.1 at 480a0e2, macro (13)                     sign-off  +0.737(4) 0        +0.044    0        0     1.439
Release 1.1 at 480a0e2, row (13)                       sign-off  -0.520    \-       -1.581    0        0     \-
Release 1.1 at 289b356, 1.0 macro (14)                 sign-off  +0.798(4) 0        +0.044    0        0     1.438
Release 1.1 at 289b356, 1.0 row (14)                   sign-off  -0.520    \-       -1.580    0        0     \-
Release 1.1 at 289b356, macro (14)                     sign-off  +0.737(4) 0        +0.044    0        0     1.439
Release 1.1 at 289b356, row (14)                       sign-off  -0.520    \-       -1.581    0        0     \-
Power run 0 of 1.2: 1.1 RTL, new layout (15)           route     +0.677    0        +0.072    \-       0     \-
Power run 1 of 1.2: gated RTL (15)                     route     +0.570    0        +0.101    \-       0     \-
Power run 2 of 1.2: no placement buffers (15)          route     +0.692    0        +0.072    \-       0     \-
Power run 3 of 1.2: run 2 less sink slew (15)          route     +0.692    0        +0.072    \-       0     \-
Power run 4 of 1.2: leaf slew aim 150 ps (15)          route     +0.718    0        +0.088    \-       0     \-
Power run 5 of 1.2: every gate at its bank (15)        route     +0.661    0        +0.051    \-       0     \-
Power run 6 of 1.2: gates outside banks moved (15)     route     +0.630    0        +0.062    \-       0     \-
Release 1.2 at 1278a90, macro (16)                     sign-off  +0.436    0        +0.058    0        0     1.434
Release 1.2 at 1278a90, row (16)                       sign-off  -0.018    \-       -1.222    0        0     \-
Release 1.2 at 8101f56, 1.0 macro (17)                 sign-off  +0.798(4) 0        +0.044    0        0     1.438
Release 1.2 at 8101f56, 1.0 row (17)                   sign-off  -0.520    \-       -1.580    0        0     \-
Release 1.2 at 8101f56, 1.1 macro (17)                 sign-off  +0.737(4) 0        +0.044    0        0     1.439
Release 1.2 at 8101f56, 1.1 row (17)                   sign-off  -0.520    \-       -1.581    0        0     \-
Release 1.2 at 8101f56, macro (17)                     sign-off  +0.436    0        +0.058    0        0     1.434
Release 1.2 at 8101f56, row (17)                       sign-off  -0.018    \-       -1.222    0        0     \-
Release 1.2 at 7c4980d, 1.0 macro (18)                 sign-off  +0.798(4) 0        +0.044    0        0     1.438
Release 1.2 at 7c4980d, 1.0 row (18)                   sign-off  -0.520    \-       -1.580    0        0     \-
Release 1.2 at 7c4980d, 1.1 macro (18)                 sign-off  +0.737(4) 0        +0.044    0        0     1.439
Release 1.2 at 7c4980d, 1.1 row (18)                   sign-off  -0.520    \-       -1.581    0        0     \-
Release 1.2 at 7c4980d, macro (18)                     sign-off  +0.436    0        +0.058    0        0     1.434
Release 1.2 at 7c4980d, row (18)                       sign-off  -0.018    \-       -1.222    0        0     \-
Readout repair, trial 1: new layout (19)               cts       +0.383    0        +0.100    \-       \-    \-
Readout repair, trial 2: inverters named (19)          route     +0.595    0        +0.087    \-       0     \-
Readout repair, trial 3: ECO, 65,536 patterns (19)     route     +0.570    0        +0.101    \-       0     \-
Readout repair, trial 4: ECO, 1,048,576 patterns (19)  route     +0.570    0        +0.101    \-       0     \-
Readout repair at bb2c112, macro (20)                  sign-off  +0.435    0        +0.058    0        0     1.434
Readout repair at bb2c112, row (20)                    sign-off  -0.018    \-       -1.222    0        0     \-
Readout repair, 1.0 macro (20)                         sign-off  +0.798(4) 0        +0.044    0        0     1.438
Readout repair, 1.0 row (20)                           sign-off  -0.520    \-       -1.580    0        0     \-
1.2 row, slack and electrical again (21)               sign-off  -0.018    \-       -1.222    \-       \-    \-
====================================================== ========= ========= ======== ========= ======== ===== =====

(1) The synthesis estimate of the layout, not a timed placement.

(2) The slow corner view of the routed layout with the kit's max RC rules,
extracted parasitics and propagated clocks. TNS was not kept.

(3) The row check compares seam slack from the views and flat, and its
record gives the differences.

(4) Sign-off's own extraction, worst over both modes and the three
corners. Hold is the fast corner's.

(5) From this run on, the layout stages time and repair the slow and fast
corners together, so hold is the worse of the two, here the fast corner's.

(6) The register port change and the runs that led to it are recorded in
First full sign-off runs. The sign-off row is the full command on the
rebuilt layout, which gave SIGNOFF PASS.

(7) The row of four copies, timed from their views. Both misses are on
port paths, which the command counts from the row's ports because it finds
no register at that level (record Row sign-off with routed joints). DRC is
the command's, with the copies as black boxes, and our strips across the
seams found 0 as well.

(8) From a fresh clone of ``bd26769`` with an empty build folder, by
``make signoff`` and ``make release`` (record Release 1.0). The macro
passes both runs, and the row stays open on the port items of (7).

(9) The ECO on the routed 1.0 layout (record ECO of release 1.1). Trial
1 failed the command's fanout limit and left our own equivalence
undecided on a fault of the RTL patch, trial 2 failed the fanout limit on
another net, and trial 3 passed. The route rows are the ECO's own timing
after extraction at the slow and fast corners. Trial 1's sign-off run read
files that trial 3 had partly replaced before it ended, so only its
timing, frozen, equiv and electrical items, read first, count. The macro
row of trial 3 is its full run, SIGNOFF PASS, and the row of four trial 3
copies stays open on the port items of (7).

(10) From a fresh clone of ``f8cbc6a`` with an empty build folder, by
``make signoff`` (37 steps, 2 hours 35 minutes) and ``make release``, the
1.1 pair's release runs on the sources of ``13d8e03`` (record Release
1.1). Both macros pass both runs, and both rows stay open on the port
items of (7).

(11) From a fresh clone of ``dcc0525`` with an empty build folder, by
``make signoff`` (37 steps, 1 hour 43 minutes) and ``make release`` on the
same sources (record Release 1.1). The layouts and hand-off sets equal
those of (10) byte for byte, and every figure of the four sign-off
reports equals that of (10) but the simulation times. Both rows stay open
on the port items of (7).

(12) From a fresh clone of ``9b553ec``, which changes documents only, by
``make signoff`` (37 steps, 1 hour 46 minutes) and ``make release``
(record Release 1.1). Layouts, hand-off sets, verdicts and figures equal
those of (11), but for the simulation times and a mutant that the command
set aside in two of the four macro runs.

(13) From a fresh clone of ``480a0e2``, which records (12) only, by
``make signoff`` (37 steps, 1 hour 52 minutes) and ``make release``
(record Release 1.1). Layouts, hand-off sets, verdicts and every figure
equal those of (11) but the simulation times.

(14) From a fresh clone of ``289b356`` on a new machine, by ``make signoff``
(37 of 37 steps passed). No release run was made. The verdicts and the
slack figures equal those of (13). No record of its own: the README quotes it.

(15) Layouts of level ``sts_che_lp`` from ``make lp-layout`` and the
command's power check alone. Timing is the layout's own report after
routing. Record Power runs of the 1.2 layout, with the power by group.

(16) The first full sign-off runs of ``sts_che_lp`` and its row, on this
machine from the working tree of ``1278a90``, with the 1.0 layout and
hand-off set of a ``make signoff`` of ``5fa9d77`` on the same machine
below them (stopped after the 1.0 row's checks). The macro's layout equals that
of power run 1 (the same timing, skew and power to the last digit). The
macro run failed two checks: faults, because the late SRAM clock fault
with one delay cell left the routed skew at 0.583 ns, under the limit
(fixed in ``002fb05`` with two cells), and record, because
``runs/signoff.csv`` had no row for the level yet. Every other check
passed: power 26.286 mW, coverage 99.29% and 98.64%, mutants 29 of 30 and
18 of 20, DRC 0, LVS clean, IR drop 0.086%. The row run stands open on the
two ``tool:`` checks of the earlier rows, and failed levels (the macro's
report said FAIL) and one fault (the row check's tables were not yet
written). Both levels' figures were then recorded with ``--record``.
No record of its own.

(17) The release run of release 1.2, the steps of ``make signoff`` in a
fresh clone of ``8101f56`` (1.0 first, then 1.1 and 1.2 side by side in two
further calls), and the ``--release`` runs of four levels; those of the 1.1
and 1.2 rows did not finish. Its record gave way to that of run (18), whose
figures are the same.

(18) The release run of release 1.2 at ``7c4980d``: one ``make signoff`` in
a fresh clone (1.0 first, then 1.1 and 1.2 side by side within the same
call, 60 of 60 steps), and the ``--release`` runs of all six levels. Its
layouts, hand-off sets and figures equal those of run (17). Record Release
1.2, which now describes this run.

(19) Trials of the readout repair of 1.2, each the layout's own report.
Trial 1 stopped at our clock check after the tree (insertion 2.825 ns);
trial 2 ran with a tree setting that was not committed and missed the
power goal (26.589 mW); trial 3 failed the equivalence step. Record Readout
repair of release 1.2.

(20) The sign-off runs of the repaired 1.2 levels from a fresh clone of
``bb2c112`` (``make layout views handoff``, then the steps of 1.2 of ``make
signoff``) and their ``--release`` runs, and the 1.0 macro and row signed
off again in a fresh clone of ``bda2274`` on the same machine (its first
macro run failed lock alone, because the locked limits of the compact
derivative had not been copied in yet; both runs were made again after
``31ffce1``). Record Readout repair of release 1.2.

(21) The 1.2 row's ``slack`` and ``electrical`` checks alone, run again
with signoff 1.6d at ``939230b`` and at ``7f0a7dd`` on the layout and
views of run (20), to try the ``tool:`` rows again. Both runs read SIGNOFF
PARTIAL with the same items open and the same figures. Record Row sign-off
with routed joints, section Tried again with signoff 1.6d.

These times on 8 threads are from a full run from a clean build folder up
to the repaired placement, at the time of the early sign-off check of the
constraints:

================= ========
Step              Time (s)
================= ========
synth             12.6
floorplan         4.3
scan              1.5
pdn               2.5
place             12.7
repair            7.5
check-constraints 3.6
check-floorplan   6.4
equivalence       10.9
picture           3.8
================= ========

The layout stages after repair took these times on 8 threads for the
first routed layout (record Layout sign-off, first routed layout), each run
on its own from the repaired placement:

================= ========
Step              Time (s)
================= ========
channels          7.1
stitch            1.7
cts               14.4
grt               27.5
route             14.0
final             3.2
gds               5.4
check-clock       56.1
================= ========

Neither table holds the times of the rebuilt layout.
