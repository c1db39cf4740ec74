Integration notes for sts_che
=============================

``sts_che`` is a hard macro of 1,448.64 by 1,810.62 um in IHP SG13G2. The
chip places four copies in a row, abutted west to east, and each copy takes
its samples, clocks, resets and register port from the south edge. This
note gives what the chip needs to place, feed, clock and time the copies.
The ports themselves, the register map and the row position are described
in the interface description, and the port budgets in the specification
(section Clocks and modes).

Figures below come from the routed layout at the slow corner (1.08 V,
125 C) with extracted wires and the 5% derates, unless a row says
otherwise.

Outline and pins
----------------

The die is the macro's outline, with the origin at its south-west corner.
Signal routing inside the macro uses Metal2 to Metal5, and TopMetal2 is
left free for the chip.

Signal pins sit on the die edge on the cells' track grid. South pins are
Metal4 shapes of 0.20 by 0.72 um, and the side pins Metal3 shapes of 0.72
by 0.20 um. Within a group, buses run from bit 0 at the west end.

================================ ======= ==================== =================
Group (west to east)             Edge    x or y (um)          Pitch (um)
================================ ======= ==================== =================
``bist_rdata`` to ``bist_en``    south   x 142.56 to 540.00   1.92
``cfg_rdata`` to ``cfg_ack``     south   x 541.92 to 684.00   1.92
``reg_clk``, ``reg_rst_n``       south   x 685.92, 687.84
``test_mode``, ``scan_en``       south   x 689.76, 691.68
``scan_in[7:0]``                 south   x 693.60 to 707.04   1.92
``scan_out[7:0]``                south   x 708.96 to 722.40   1.92
``clk``, ``rst_n``               south   x 724.32, 725.28
``sample_i``, ``sample_q``       south   x 727.20 to 1110.72  8.16, by bit
``readout_ready`` to ``_data``   south   x 1118.88 to 1396.32 8.16
``west_polarity`` to ``_sync``   west    y 60.06 to 89.88     10.08 (approx.)
``east_polarity`` to ``_sync``   east    y 60.06 to 89.88     same as west
================================ ======= ==================== =================

The west and east pins stand at the same heights, so a copy's ``east_``
pins meet the next copy's ``west_`` pins when the two abut:

============================== ==========
Pin pair                       y (um)
============================== ==========
``*_polarity``                 60.06
``*_pulse``                    70.14
``*_segment_sync``             79.80
``*_packet_sync``              89.88
============================== ==========

Every input and output has a buffer between the pin and the logic, so the
chip sees one cell input or output at each pin.

Supply
------

The macro's supply pins are its TopMetal1 straps. They run north to south
over the full core height, 2.2 um wide, on a pitch of 75.6 um for each
net:

====== ========= =================================== =====================
Net    Layer     Strap centres x (um)                Extent y (um)
====== ========= =================================== =====================
VDD    TopMetal1 66.78 + 75.6 k, k = 0 to 18          11.12 to 1,799.50
VSS    TopMetal1 28.98 + 75.6 k, k = 0 to 18          10.71 to 1,799.50
====== ========= =================================== =====================

The four VDD straps at each end (k = 0 to 3 and 15 to 18) reach 0.41 um
further north, to 1,799.91 um.

Below them the Metal5 straps (37.8 um pitch) and the Metal1 rails run out
to the west and east edges at the same heights in every copy, so abutted
copies join their grids in metal. The SRAMs' Metal4 supply stripes are
crossed by those Metal5 straps inside the macro.

The chip feeds the macro from TopMetal2. We assume horizontal TopMetal2
straps of each net every 75.6 um, so that the macro is fed at a square
lattice of crossings with its own TopMetal1 straps of the same net. The
macro's IR drop limit of 2.5% (the rest of the 3% per rail belongs to the
row) holds for this feed only. Sign-off feeds the macro at those crossings
(456 points on VDD and 437 on VSS) and finds a static drop of 0.84 mV on
VDD and 0.79 mV on VSS, 0.07% of the 1.2 V supply. A wider chip pitch
needs a new run of the macro's own IR check first.

The macro draws 32.3 mW at the typical corner in the sustained workload
of the testbench, of which 6.8 mW is in the clock network and 2.2 mW in
the SRAMs. That activity comes from a simulation without cell delays, so
glitch power is not included.

Clocks
------

``clk`` enters at the middle of the south edge and drives a buffered tree
with at most eight loads per driver. The six SRAMs take their clock from
the tree's trunk nets by one buffer per channel, ahead of the registers,
so that their input hold needs fewer delay cells. ``reg_clk`` has a small
tree of its own beside the register port.

The chip balances the four copies on the mean arrival at the registers,
because every port budget counts from that mean. Insertion delay below is
the derated late arrival at the sink's clock pin, and skew is the spread
of those arrivals over all sinks of the clock, SRAM clock pins included.

============================== =========== =========== ===========
Figure, slow corner            ``clk``     ``reg_clk`` Limit
============================== =========== =========== ===========
Register sinks                 5,697       87
SRAM clock pins                16
Insertion, registers           2.012 to    0.453 to
                               2.217 ns    0.460 ns
Insertion, SRAM clock pins     1.815 to
                               1.896 ns
Mean register insertion        2.090 ns    0.456 ns
Largest insertion              2.217 ns    0.460 ns    2.7 ns
Skew over all sinks            0.402 ns    0.007 ns    0.6 ns
============================== =========== =========== ===========

The SRAM clock pins lead the latest register by 0.32 to 0.40 ns. That lead
is chosen after the tree is built, from the trunk net whose arrival keeps
the whole spread within the 0.6 ns limit less a 0.2 ns margin for routing.

Sign-off extracts the layout again at each corner and measures the clock
arrival that it holds the port registers to. The chip can balance the
copies on these means at the typical and fast corners too:

============================== =========== =========== ===========
Mean arrival (ns)              slow        typical     fast
============================== =========== =========== ===========
``clk``                        2.073       1.323       0.891
``reg_clk``                    0.443       0.279       0.188
============================== =========== =========== ===========

At the slow corner sign-off reports a ``clk`` skew of 0.230 ns. The skew
of our own check is the spread over every sink, the early SRAM clock pins
included, and that is the figure held to the 0.6 ns limit.

Row timing
----------

The Liberty views of ``sts_che`` are written one corner per session,
from constraints without driving cells and with the 5% derates in force,
so each view already holds the on-chip variation of the copy's own clock
insertion. The row must therefore time the copies as follows:

- For setup, the row applies no further derate to the copies.
- For hold, the row derates the copies' delay arcs (clock to output and
  the combinational arcs), not their setup and hold checks, by the
  early-to-late ratio 0.95/1.05.

Without the hold derate a view launches a seam path 135 to 270 ps later
than flat timing does. The row is timed once from the views and once flat
from the extracted netlists with the same derates, and the two must agree
within 50 ps on every path across a seam at every corner.

Views and the row
-----------------

Hand-off set
~~~~~~~~~~~~

``make handoff`` collects the views of one copy in ``build/handoff/``,
together with a ``SHA256SUMS`` list of them.

==================================== ==========================================================
File                                 Contents
==================================== ==========================================================
``sts_che.gds``                      layout of the routed macro
``sts_che.lef``                      abstract: pins, obstructions, supply pins on TopMetal1
``sts_che_slow_1p08V_125C.lib``      timing view at the slow corner (library ``sts_che_slow``)
``sts_che_typ_1p20V_25C.lib``        timing view at the typical corner (``sts_che_typical``)
``sts_che_fast_1p32V_m40C.lib``      timing view at the fast corner (``sts_che_fast``)
``sts_che.v``                        final netlist, without fill cells
``sts_che_<corner>.spef``            extracted parasitics of the copy, one file per corner
``sts_che_func.sdc``                 functional constraints of the copy
==================================== ==========================================================

The functional constraints source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for their port budgets, so they are read where
that command is installed.

Liberty views
~~~~~~~~~~~~~

The views are written from the routed layout, after the clock tree, so each
clock-to-output arc and each setup and hold check includes the copy's own
propagated clock insertion. Every corner is written in a session of its own
with only that corner's libraries loaded. With several corners loaded, the
model writer gives every view the slow corner's clock-to-output arcs, which
would hide hold misses at the fast corner.

The constraints are the functional ones without the ``set_driving_cell``
line, because the model writer would count the driving cell into every arc.
The 5% derates stay in force. The model writer applies them to the setup
and hold checks but leaves the clock-to-output arcs at their plain delay,
so we scale those arcs by the late derate (1.05) once the view is written,
the early and the late table of each arc alike. Every arc then holds the
late value that the row's derates above expect.

The SRAMs inside the fast view are timed with the kit's -55 C views, the
nearest corner that the kit has to -40 C. The flow platform has one set of
extraction rules, and every corner is extracted with it, so the three SPEF
files hold the same parasitics and the spread of RC between corners is not
in the views. The kit's own min, nom and max rule set gives 2.7 times the
capacitance of the flow's, with which the layout was built (run record
Extraction rules for the views).

``make views`` compares the three views. Every ``east_`` and
``readout_data`` arc must be slowest at the slow corner and fastest at the
fast one, and no fast arc may exceed 60% of the slow one. A view written
with the slow libraries still loaded fails that rule. The late arcs at the
smallest table index:

===================== ======== ========= ========
Arc from ``clk`` (ns) slow     typical   fast
===================== ======== ========= ========
``east_polarity``     2.580    1.693     1.185
``east_pulse``        2.587    1.698     1.188
``east_segment_sync`` 3.506    2.287     1.579
``east_packet_sync``  2.805    1.832     1.275
``readout_data[0]``   3.101    2.020     1.394
===================== ======== ========= ========

LEF abstract
~~~~~~~~~~~~

On Metal1 to Metal5 the abstract's obstructions keep their detail within
10 um of the outline, where the pins and the seam joins are, and close over
the interior. TopMetal1 holds only the supply straps, as pins, and
TopMetal2 is not used. The supply pins also hold the ends of the Metal1
rails and Metal5 straps on the west and east edges, where abutted copies
join their grids.

The row
~~~~~~~

``make row`` builds the row's DEF from the abstract and its GDS from the
macro's GDS. Copy c is placed at x = c x 1,448.64 um, unturned, which gives
an outline of 5,794.56 by 1,810.62 um. Every port X of copy c becomes the
row port X_c (``sample_i_2[5]``, ``clk_3``), except the ``west_`` ports of
copy 0 and the ``east_`` ports of copy 3, which keep their names. The
script checks the row's 1,560 signal ports bit for bit against the row
netlist. The TopMetal1 pins of all four copies are the row's VDD and VSS
pins.

Each ``east_`` pin of copy c abuts the ``west_`` pin of copy c + 1 on a net
named as in the row RTL (``seam_polarity[0]`` joins copy 0 to copy 1), so
the row has no wire of its own. The DEF script checks the pin pairs from
the abstract, and the GDS check reads the merged GDS and compares, at every
seam, the drawn metal that reaches the seam line from either side:

========================== ==================================================
Seam join                  At each of the three seams
========================== ==================================================
pass-through pins, Metal3  4 of 4 pairs meet, over 0.2 um along the seam
rails, Metal1              474 shapes meet at the same heights
straps, Metal5             95 shapes meet at the same heights
========================== ==================================================

Row timing check
~~~~~~~~~~~~~~~~

The row is timed from the views with ``constraints/sts_che_row_func.sdc``
and propagated clocks, as sign-off does. With ideal clocks the timer moves
each copy's clock pin ahead by the clock tree delay that its view gives,
late at the launch and early at the capture. On the first routed layout a
seam path at the fast corner then read 0.4 ns better for setup than flat
timing gave (run record Seam timing from the views and flat).

Our own check, ``make check-row``, times the row at each corner twice: once
from the views, and once flat from the copy's final netlist and its SPEF,
read for each copy with ``read_spef -path``. Each copy's SPEF ends its port
nets at the copy's edge, so the flat run then reads the 12 seam nets once
more, each joined from the two copies' port nets at its seam. Without that,
the receiving copy's wire on a seam net counts as bare capacitance, and on
the first routed layout the long ``west_segment_sync`` net read about 30 ps
too fast. The flat run drops the row's two instance derates, so that
the 5% derates reach every cell and wire of the copies, as in the copy's
own constraints. The copies' clocks enter on separate ports and share no
clock path, so neither run has pessimism to remove. The check lists every
path from ``east_`` of copy c to the registers behind ``west_`` of copy
c + 1, for setup and hold (588 flat paths at each corner), takes the worst
slack for each seam pin and check, and fails where the two runs differ by
more than 50 ps.

The worst seam paths at each corner, which are the same on all three seams:

======= ======================== ======================== ================
Corner  Setup, views / flat (ns) Hold, views / flat (ns)  Largest
                                                          difference (ps)
======= ======================== ======================== ================
slow    3.818 / 3.829            0.932 / 0.933            11.4
typical 5.262 / 5.272            0.581 / 0.582            10.2
fast    6.105 / 6.114            0.374 / 0.375            9.1
======= ======================== ======================== ================

The worst hold path at every corner is ``polarity`` into the next copy's
pass-through register. The largest difference is on ``segment_sync``,
whose west pin loads the most registers of the four and gets one setup and
one hold table in its view. The other three pins agree within 2 ps.

Resets and test mode
--------------------

``rst_n`` (compute side, ``clk``) and ``reg_rst_n`` (register port,
``reg_clk``) are asserted asynchronously and released inside the macro
through a two-flop synchronizer in their own domain. The chip may release
them at any edge, but the release must reach the synchronizer within one
period of that domain's clock. A reset of one domain alone is allowed and
its outcome is given in the specification (section Resets).

``test_mode`` and ``scan_en`` are static in functional use and must be 0.
Both resets must be asserted across every change of ``test_mode``, because
the domains otherwise start from whatever state the scan left.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at
20 ns, the clock gates are forced open and the reset synchronizers are
bypassed. There are eight chains, each from ``scan_in[i]`` to
``scan_out[i]`` without inversion:

============ =========== ======
Chain        Clock       Flops
============ =========== ======
0            ``clk``     813
1 to 6       ``clk``     814
7            ``reg_clk`` 87
============ =========== ======

The chains are stitched by location, so their order follows the layout
and changes with it. Each layout run writes the order, flop by flop from
``scan_in`` to ``scan_out``, to ``build/sts_che/scan_chains.txt`` for the
shift simulation and the tester. A synchronizer's first flop is always
followed by its own second flop in the chain, so no chain ends on it.

A ``clk`` chain passes through flops behind different clock gates. We
put no lockup latch at those steps, because every gated clock is a branch
of the one ``clk`` tree and hold on each step is repaired in the layout
like any other path. The chains never mix ``clk`` and ``reg_clk``.
