Release 1.1 of sts_che
======================

Release 1.1 is release 1.0 of ``sts_che`` with one functional change, made
as an ECO on the routed 1.0 layout so that the chip keeps the outline, the
pins, the floorplan and the place of every 1.0 cell.

Change
------

Header word bit 4 (``full_scale``) is 1 when pass 2 of any accepted segment
of the frame's packet wrote a combined tap whose in-phase or quadrature
part is 0x7FFF or 0x8000. The bit follows the value written, so a tap that
lands on full scale without clipping sets it too, and it stays set when
the tap falls back below full scale in a later segment. Integrity and
result writes never set it, and the aborted frame word keeps it at 0.
``ID`` reads 0x43484502. Every other port, register, result and timing is
as in 1.0, where bit 4 reads 0 and ``ID`` 0x43484501. The specification
(sections Pass 2: rotate and combine, Result slots) and the interface
description (Result frame, Requests that meet) give the rules.

The RTL change is the patch ``eco/rtl.patch``: a packet flag in the
tracking unit, cleared at an accepted packet sync and set by a pass 2
write with a part at full scale, one copy of it in each result slot, taken
when the frame is released, and the new ID. The 1.0 RTL stays locked and
keeps building.

ECO
---

``make eco`` starts from the routed 1.0 layout that make rebuilds from the
frozen files, after ``make check-start`` has found its DEF and GDS equal to
the checksums recorded in ``eco/release_1.0.sha256``. The plan compares
the 1.0 and the patched synthesis register by register and copies the new
cones into the layout (run record ECO of release 1.1).

========================================= ================== ==================
Figure                                    Release 1.0        Release 1.1
========================================= ================== ==================
cells added, removed, moved               \-                 129, 12, 0
fillers that gave way, placed again       \-                 202, 253
nets routed again (command's count)       \-                 511
setup WNS, worst mode and corner          +0.798 ns          +0.737 ns
hold WNS, fast corner                     +0.044 ns          +0.044 ns
``clk`` insertion, slow, after routing    1.815 to 2.217 ns  1.816 to 2.218 ns
``clk`` skew, slow, every sink            0.402 ns           0.402 ns
mean ``clk`` arrival, slow, typical, fast 2.073, 1.323,      2.074, 1.324,
                                          0.891 ns           0.892 ns
power, typical corner, workload           32.27 mW           32.31 mW
IR drop, VDD                              0.07%              0.07%
cell area without fill                    644,589 um2        645,834 um2
========================================= ================== ==================

The 129 cells are 121 gates of the new cones, 3 scan flops, 2 tie cells
and 3 copies of 1.0 drivers that the new loads would have taken past the
fanout limit of 8. The 12 removed cells are gates of the old cones that
nothing read any more. The worst setup path of 1.1 is the new compare,
from ``u_tracking.combined_write_data1[31]`` to the packet flag, with
+0.737 ns. The three flops joined scan chain 2 and two existing clock
leaves. Timing is the sign-off command's own extraction, clocks our own
check and the insertion run on the command's parasitics (integration
notes, Release 1.1), power the command's on the workload at the typical
corner with activity from a run without cell delays.

Hand-off set
------------

``make eco-handoff`` writes the set to ``build/handoff_eco1/`` with the
file names of 1.0. Checksums from the release run:

.. code-block:: text

   7f3b9a25ae7b7b90fc99d3581a085064baddcc02f48dc2bb4a26231bf171792d  sts_che.gds
   fcd324165cd7f9e21e9d698d6518b0e08f46058fe86cdca081979a9557050321  sts_che.lef
   860bc4ac1fca3f5e811ad335db29f1f49d05a6dce6b2ee729d5d2038ace6356d  sts_che.v
   896f796ed4f7811da323d80cdf276a5431a3ac388ca924ce39cedcf655abf83a  sts_che_fast_1p32V_m40C.lib
   fc23f93e489d7cb5bf8ae91c8f33fbef2c38eda28b2a67ea14f3fbf69ea6b0fc  sts_che_fast_1p32V_m40C.spef
   abb8c348644ecf59d856f7a57b2aa6467d44bfac2c27b93283053be3c1af8573  sts_che_func_fast_1p32V_m40C.sdc
   70794a803d27d44ecf6e6ab7d30ac6d82c7b3ad1b188f14533fa8f14ba49857c  sts_che_func_slow_1p08V_125C.sdc
   9cbbab54f969f3846bb861d3d8f4da8d50c7e425b542b4ab508f5729e875f193  sts_che_func_typ_1p20V_25C.sdc
   3675435f2102900cb897fd134403a4f2fd39f84466013fa38206389383bf9d22  sts_che_shift_fast_1p32V_m40C.sdc
   41bc5e2a38af223e87856f2f4d2f33b0e14a76c243ced13c0ba08c37321743bc  sts_che_shift_slow_1p08V_125C.sdc
   e57e848605c5aa08fec68563be1d4a46e3449578e473a9dd94322407a35b50f2  sts_che_shift_typ_1p20V_25C.sdc
   dd3f52e505c99ba8b7feafb16c924085a15984987b0fc9dd1434e522f3e67187  sts_che_slow_1p08V_125C.lib
   df6d1437d02045f0501209a62b66b3697a10840c0d2bdb8af9483dd0320663ef  sts_che_slow_1p08V_125C.spef
   4f539babf020d7df223a7d4b67f4c69eb7e1cab3b3ab23669cf6e6481cdc673d  sts_che_typ_1p20V_25C.lib
   882e56f89a8eedee726e1987518201016746c2e8ee43c35737d8dbd331baa855  sts_che_typ_1p20V_25C.spef

The 1.1 LEF has the size, pins and obstructions of the 1.0 LEF
(``make compare-lef``), so a copy can replace a 1.0 copy in place. It is
not byte-identical, because the antenna figures of ``scan_en`` follow its
rerouted tree.

What was run
------------

The release run is ``make signoff`` in a fresh clone of commit
``dcc0525`` with an empty build folder, then ``make release`` (run record
Release 1.1). It rebuilt the 1.0 layout, found its DEF and GDS equal to the
recorded checksums, made the ECO on it and came out with the DEF, GDS and
hand-off set of the first release run (at ``f8cbc6a``) and of the
development runs byte for byte. A third release run, from a fresh clone
of ``9b553ec``, which changes documents only, gave the same layouts,
hand-off sets, verdicts and figures, but for the mutant draw (30 of 30 in
two macro runs where the command set a survivor aside). A fourth, from a
fresh clone of ``480a0e2``, matched the run at ``dcc0525`` in every figure.
The commits after ``480a0e2`` change documents and run records only.

========================================= ===================================
Level or check                            Result
========================================= ===================================
``sts_che_eco1``, full run                SIGNOFF PASS, 32 checks (frozen,
                                          goals, faults 5 of 5, record)
``sts_che_eco1``, ``--release``           SIGNOFF PASS, 32 checks, bench 16 of
                                          16 items (12 runs)
``sts_che_row_eco1``, full run            SIGNOFF OPEN on its two ``tool:`` rows
                                          (the 1.0 row's cause and figures)
``sts_che_row_eco1``, ``--release``       SIGNOFF FAIL on the same two checks,
                                          as it must with open items
``sts_che`` (1.0), full and ``--release`` SIGNOFF PASS and PASS
``sts_che_row`` (1.0)                     SIGNOFF OPEN, FAIL at ``--release``,
                                          on its two ``tool:`` rows
own checks of the ECO                     clock, floorplan and scan,
                                          equivalence, four-state reset, scan
                                          shift, patched bench (12 runs,
                                          segment update 109 cycles), hand-off
                                          constraints (0.1 ps), LEF against
                                          GDS, LEF against 1.0, row check
                                          (11.5 ps at most), strip DRC (0 in 7 strips)
========================================= ===================================

Not run: a DRC of the whole merged row outside the strips, metal density at
any level (fill is the chip's), and a flat timing run of the row's port
paths from the copies' netlists. Figures that rest on
estimates are marked so in the integration notes: the IR drop (assumed
TopMetal2 feed), the typical-only power and the hand-off SPEF (nominal
extraction rules at every corner).

Known defect
------------

Release 1.1 keeps the readout of 1.0 and carries its defect after BIST
(release note 1.0, section Known defect): a word left on offer when
``bist_en`` rises can end the next frame, so frames merge and a slot being
read can be overwritten, and a frame discarded before its header is
offered takes the overrun bit with it. Release 1.2 carries the repair.
