Integration notes for sts_che
=============================

``sts_che`` is a hard macro of 1,448.64 by 1,810.62 um in IHP SG13G2. The
chip places four copies in a row, abutted west to east, and each copy takes
its samples, clocks, resets and register port from the south edge. This
note gives what the chip needs to place, feed, clock, time, bring up and
test the copies. The ports themselves and the register map are described in
the interface description, and the port budgets in the specification
(section Clocks and modes).

Figures below come from the routed layout in ``build/sts_che`` at the slow
corner (1.08 V, 125 C) with extracted wires and the 5% derates, unless the
text says otherwise. Two extractions of that layout are in use. Sign-off
extracts each corner itself with the flow platform's nominal rules and
scales the capacitance to 1.12 times at the slow corner (max RC) and 0.88
times at the fast corner (min RC). Our own clock check, the Liberty views
and the hand-off SPEF use the same rules unscaled at every corner. A slow
or fast figure from the unscaled extraction is therefore an estimate, and
it is marked as one where it is given.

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
VDD and 0.79 mV on VSS, 0.07% of the 1.2 V supply. These drops are
estimates, because they rest on the assumed TopMetal2 feed with ideal
supplies at the crossings. A wider chip pitch needs a new run of the
macro's own IR check first.

We estimate that the macro draws 32.3 mW in the sustained workload of the
testbench, of which 6.8 mW is in the clock network and 2.2 mW in the SRAMs
(sign-off run in ``build/signoff/sts_che``). The estimate holds for the
typical corner only, and its activity comes from a simulation without cell
delays, so glitch power is not included.

Fill and density
----------------

The macro carries no metal fill, only filler cells in the standard-cell
rows. Sign-off did not check metal density at either level, the macro or
the row, and its DRC notes say so ("density was not checked"). Our own run
of the kit's DRC deck on strips across the row's seams
(``make check-row-drc``) leaves the density rules out too. Metal fill and
the density rules of every layer are therefore the chip's.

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
The table comes from our own clock check (``make check-clock``) on the
final layout with the unscaled extraction, so it is an estimate of the
slow corner. Section Insertion at each corner gives the same figures with
sign-off's parasitics.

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

Insertion at each corner
~~~~~~~~~~~~~~~~~~~~~~~~

To balance the copies the chip needs the spread of the arrivals as well
as their mean. ``flow/clock_insertion.tcl`` reads the routed layout
(``build/sts_che/final.def``, byte for byte the layout that the passing
sign-off run in ``build/signoff/sts_che`` read), that run's parasitics of
one corner and the functional constraints. It propagates the clocks and
takes the earliest and the latest rising arrival at every register clock
pin and at every SRAM clock pin, the SRAMs' BIST clock pins included.
Each corner runs in a session of its own, with only that corner's Liberty
files loaded. The arrivals carry the 5% early and late derates. The mean
is taken midway between early and late at each sink, as the port budgets
count it.

======= =========== ========== ===== ======== ====== ====== ====== =======
Corner  Clock       Sinks      Count Earliest Early  Mean   Late   Latest
                                     (ns)     mean   (ns)   mean   (ns)
                                              (ns)          (ns)
======= =========== ========== ===== ======== ====== ====== ====== =======
slow    ``clk``     registers  5,697 1.891    1.969  2.073  2.177  2.331
slow    ``clk``     SRAM pins  16    1.719    1.739  1.830  1.922  1.977
slow    ``reg_clk`` registers  87    0.418    0.421  0.443  0.466  0.469
typical ``clk``     registers  5,697 1.206    1.257  1.323  1.390  1.505
typical ``clk``     SRAM pins  16    1.099    1.113  1.171  1.230  1.245
typical ``reg_clk`` registers  87    0.263    0.265  0.279  0.293  0.296
fast    ``clk``     registers  5,697 0.810    0.847  0.891  0.936  1.022
fast    ``clk``     SRAM pins  16    0.740    0.750  0.789  0.828  0.834
fast    ``reg_clk`` registers  87    0.175    0.178  0.188  0.197  0.199
======= =========== ========== ===== ======== ====== ====== ====== =======

Earliest is the smallest early arrival over the sinks and latest the
largest late arrival. The release run (run record Release 1.0) gave the same
figures to the last digit. The fast rows read the SRAMs' -55 C views (section
Liberty views). At every corner the register mean agrees with sign-off's
mean arrival in the table above to better than 0.001 ps. At the slow
corner both give 2.0732 ns for ``clk`` and 0.4435 ns for ``reg_clk``.

With sign-off's slow parasitics (max RC) the latest register reads
2.331 ns, against 2.217 ns from our own check, and the late arrivals of
all ``clk`` sinks spread over 0.432 ns, against 0.402 ns. Both stay within
the 2.7 ns and 0.6 ns limits of the specification.

``make clock-insertion`` measures the three corners, one session each,
after the macro's sign-off run. ``make signoff`` runs it right after that
run. It writes a summary (``build/clock_insertion/<corner>.tsv``) and the
two arrivals of every sink (``<corner>_pins.tsv``).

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
``sts_che_<corner>.spef``            parasitics of the copy, one file per corner, all three unscaled
``sts_che_<mode>_<corner>.sdc``      constraints of the copy, one plain SDC file for each mode and corner
==================================== ==========================================================

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints come as six files, one for each mode and corner, named
like the Liberty views (``sts_che_func_slow_1p08V_125C.sdc``,
``sts_che_shift_fast_1p32V_m40C.sdc``). Each one is plain SDC. A timer
reads it with the netlist and the SPEF of the same corner, and needs
neither our scripts nor the sign-off command.

A file holds everything that our constraints of its mode hold, in the
same order and with the comments of each group: the clocks, the uncertainty, the 5%
derates, the case analysis on ``test_mode`` and ``scan_en``, the driving
cell and loads, the capacitance limit on the SRAM outputs, every port
budget and every exception. The clocks are also set to propagated, because
the tree is built. Only the port delays are written differently.

Our constraints count each port budget from the mean clock arrival at the
registers. The sign-off procedures give that arrival as the clock pin of
one register, the one nearest the mean, and name it as the delay's
reference pin. The timer then adds the late arrival at that pin to a
``-max`` delay and the early arrival to a ``-min`` delay, on inputs and
outputs alike, without reconvergence credit. ``flow/handoff_sdc.tcl``
reads the routed layout with the SPEF of one corner and our constraints,
as sign-off reads them, and writes each port delay with that arrival
already in it. An input delay adds the arrival to its budget and an output
delay subtracts it. The arrival changes by more than a nanosecond from the
slow corner to the fast one, so every corner has a file of its own. The
header of each file names the two reference registers and their arrivals.

For example, at the slow corner the reference register of ``clk`` sees its
clock 1.8975 ns after the edge at the earliest and 2.0973 ns at the
latest. The 3.6 ns sample budget is then written as ``-max 5.6973`` and
``-min 1.8975``, and the 3.2 ns readout budget as ``-max 1.1027`` and
``-min -1.8975``. Both modes use the same registers:

======= =========== ======================================================== ====== ====== ======
Corner  Clock       Reference register                                       Early  Late   Mean
                                                                             (ns)   (ns)   (ns)
======= =========== ======================================================== ====== ====== ======
slow    ``clk``     ``u_correlator.g_group[3].g_lane[2].lower_q[9]$_DFF_P_`` 1.8975 2.0973 1.9974
slow    ``reg_clk`` ``u_registers.cfg_rdata[30]$_DFFE_PP_``                  0.4164 0.4603 0.4383
typical ``clk``     ``u_correlator.g_group[2].g_lane[1].lower_i[1]$_DFF_P_`` 1.2615 1.3943 1.3279
typical ``reg_clk`` ``u_registers.held_wdata[4]$_DFFE_PP_``                  0.2672 0.2954 0.2813
fast    ``clk``     ``u_bist.bist_rdata[48]$_DFFE_PP0P_``                    0.8896 0.9832 0.9364
fast    ``reg_clk`` ``u_registers.held_addr[3]$_DFFE_PP_``                   0.1830 0.2022 0.1926
======= =========== ======================================================== ====== ====== ======

Mean is the mean arrival over all registers of the clock. These arrivals
follow the hand-off SPEF, which holds the same unscaled parasitics at every
corner (section Liberty views). It is not the max-RC or min-RC extraction
that sign-off times with, so the slow and fast arrivals above, and the port
delays written with them, are estimates. They differ from the sign-off
means in section Clocks by up to 76 ps at the slow corner. The files go
with the hand-off SPEF, and with other parasitics the budgets would no
longer count from the mean.

The router's own timer reads a reference pin on an output delay the other
way round, with the early arrival for setup and the late one for hold, and
gives reconvergence credit. On this layout it gives the ``east_`` outputs
0.362 ns of hold at the slow corner, where sign-off's timer and the
hand-off files give 0.494 ns. The hand-off files follow sign-off's timer.

Hand-off constraints check
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff`` times every mode and corner twice. The hand-off
run reads only the hand-off netlist, SPEF and SDC with the kit's Liberty,
in the open timer, and stops at any query in the SDC that matches nothing.
The layout run reads the routed layout, the same SPEF and our constraints
with the sign-off procedures, in the timer that sign-off runs. Both report
the worst setup and hold slack of the paths that each clock captures, of
the whole design, and of each port group (from its inputs and to its
outputs). The port groups are sample, readout, cfg, west, east, bist, scan
and the two resets. The check fails where the two runs differ by more than
5 ps in any figure, or where a group has paths in one run only.

Both runs read the same cells and nets (the hand-off netlist is written
from the routed layout), the same parasitics and the same Liberty, so they
should differ only by the rounding of the written delays to 0.1 ps. On
this layout they agree within 0.1 ps. The router's timer reads the
functional file at the slow corner within 0.8 ps of the open timer. The 5 ps limit leaves room for
another timer, and it is a tenth of the 50 ps that the row check allows at
a seam. A change of 10 ps to the sample budget in one file fails the
check.

The figures below come from ``make check-handoff`` in the release run
(commit ``bd26769``, run record Release 1.0). Each cell
gives the hand-off slack, then the layout's, in ns. Both runs read the
unscaled hand-off SPEF, so the slow and fast slacks are estimates of those
corners, while the comparison between the runs is like for like. The
resets have no hold path in either run, because their hold is left untimed.
Functional mode:

============== =================== =================== =================== =================== =================== ===================
Group          Slow setup          Slow hold           Typical setup       Typical hold        Fast setup          Fast hold
============== =================== =================== =================== =================== =================== ===================
``clk``        0.7921 / 0.7921     0.1998 / 0.1998     2.1301 / 2.1301     0.1231 / 0.1231     2.6701 / 2.6701     0.0783 / 0.0783
``reg_clk``    6.9993 / 6.9993     0.3885 / 0.3885     7.3796 / 7.3796     0.2191 / 0.2192     7.6063 / 7.6063     0.1324 / 0.1324
whole design   0.7921 / 0.7921     0.1998 / 0.1998     2.1301 / 2.1301     0.1231 / 0.1231     2.6701 / 2.6701     0.0783 / 0.0783
sample         1.9922 / 1.9922     0.3885 / 0.3885     2.8315 / 2.8316     0.2179 / 0.2179     3.2899 / 3.2899     0.1201 / 0.1200
readout        1.1720 / 1.1721     0.5909 / 0.5910     2.4295 / 2.4295     0.3472 / 0.3472     3.1680 / 3.1680     0.2034 / 0.2033
cfg            13.0732 / 13.0732   0.3885 / 0.3885     13.9347 / 13.9347   0.2191 / 0.2192     14.4267 / 14.4267   0.1324 / 0.1324
west           1.4388 / 1.4389     0.3712 / 0.3712     2.2861 / 2.2861     0.1938 / 0.1938     2.7675 / 2.7675     0.0880 / 0.0880
east           2.2298 / 2.2298     0.4938 / 0.4938     2.7950 / 2.7949     0.2855 / 0.2856     3.1248 / 3.1248     0.1734 / 0.1734
bist           1.1911 / 1.1911     0.3694 / 0.3694     2.1301 / 2.1301     0.1919 / 0.1919     2.6701 / 2.6701     0.0820 / 0.0820
scan           2.4556 / 2.4557     0.3201 / 0.3201     2.9537 / 2.9537     0.1742 / 0.1742     3.2374 / 3.2373     0.0925 / 0.0925
reset          5.3802 / 5.3803     no path             6.2898 / 6.2899     no path             6.8126 / 6.8126     no path
============== =================== =================== =================== =================== =================== ===================

Scan shift mode:

============== =================== =================== =================== =================== =================== ===================
Group          Slow setup          Slow hold           Typical setup       Typical hold        Fast setup          Fast hold
============== =================== =================== =================== =================== =================== ===================
``clk``        8.4496 / 8.4497     0.3201 / 0.3201     8.9477 / 8.9477     0.1742 / 0.1742     9.2314 / 9.2313     0.0820 / 0.0820
``reg_clk``    8.7148 / 8.7148     0.3885 / 0.3885     9.1085 / 9.1085     0.2191 / 0.2192     9.3343 / 9.3343     0.1324 / 0.1324
whole design   8.4496 / 8.4497     0.3201 / 0.3201     8.9477 / 8.9477     0.1742 / 0.1742     9.2314 / 9.2313     0.0820 / 0.0820
sample         13.9802 / 13.9802   0.3885 / 0.3885     14.8195 / 14.8196   0.2179 / 0.2179     15.2779 / 15.2779   0.1201 / 0.1200
readout        13.1600 / 13.1601   0.5909 / 0.5910     14.4175 / 14.4175   0.3472 / 0.3472     15.1560 / 15.1560   0.2034 / 0.2033
cfg            9.4486 / 9.4486     0.3885 / 0.3885     10.3101 / 10.3101   0.2191 / 0.2192     10.8021 / 10.8021   0.1324 / 0.1324
west           13.4268 / 13.4269   0.3712 / 0.3712     14.2741 / 14.2741   0.1938 / 0.1938     14.7555 / 14.7555   0.0880 / 0.0880
east           14.2177 / 14.2177   0.4939 / 0.4939     14.7829 / 14.7829   0.2855 / 0.2855     15.1128 / 15.1128   0.1733 / 0.1734
bist           13.1791 / 13.1791   0.3694 / 0.3694     14.1181 / 14.1181   0.1919 / 0.1919     14.6581 / 14.6581   0.0820 / 0.0820
scan           8.4496 / 8.4497     0.3201 / 0.3201     8.9477 / 8.9477     0.1742 / 0.1742     9.2314 / 9.2313     0.0925 / 0.0925
reset          12.8446 / 12.8446   no path             15.4081 / 15.4081   no path             16.9273 / 16.9273   no path
============== =================== =================== =================== =================== =================== ===================

The two runs for the functional mode at the slow corner, as the check
runs them (``LIBS`` stands for the corner's Liberty files, the standard
cells' and the two SRAMs', and the kit's LEF files come in ``TECH_LEF``,
``SC_LEF`` and ``MACRO_LEFS``):

.. code-block:: sh

   CHECK_METHOD=handoff CHECK_TABLE=build/handoff_sdc/handoff_func_slow.tsv \
       CHECK_LIB_FILES="$LIBS" CHECK_NETLIST=build/handoff/sts_che.v \
       CHECK_SPEF=build/handoff/sts_che_slow_1p08V_125C.spef \
       CHECK_SDC=build/handoff/sts_che_func_slow_1p08V_125C.sdc \
       sta -no_init -no_splash -threads 4 -exit flow/check_handoff_sdc.tcl
   CHECK_METHOD=layout CHECK_TABLE=build/handoff_sdc/layout_func_slow.tsv \
       CHECK_LIB_FILES="$LIBS" CHECK_DEF=build/sts_che/final.def \
       CHECK_SPEF=build/views/sts_che_slow.spef CHECK_SDC=constraints/sts_che_func.sdc \
       openroad -no_init -no_splash -threads 4 -exit flow/check_handoff_sdc.tcl
   python3 flow/check_handoff_sdc.py build/handoff_sdc --modes func shift \
       --corners slow typical fast

with, at the slow corner:

.. code-block:: sh

   LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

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
in the views. Sign-off extracts with the same rule set but scales it to max
RC at the slow corner and min RC at the fast one, so the slow and fast
views are estimates in that respect. The kit's own min, nom and max rule
set gives 2.7 times the capacitance of the flow's, with which the layout
was built (run record Extraction rules for the views).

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

The slow and fast arcs rest on the unscaled extraction and are estimates.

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

``make row`` builds the row from the hand-off set alone: its DEF from the
hand-off LEF and its GDS from the hand-off GDS. Copy c is placed at
x = c x 1,448.64 um, unturned, which gives an outline of 5,794.56 by
1,810.62 um. Every port X of copy c becomes the row port X_c
(``sample_i_2[5]``, ``clk_3``), except the ``west_`` ports of copy 0 and the
``east_`` ports of copy 3, which keep their names. The script checks the
row's 1,560 signal ports bit for bit against the row netlist. The TopMetal1
pins of all four copies are the row's VDD and VSS pins.

Each ``east_`` pin of copy c abuts the ``west_`` pin of copy c + 1 on a net
named as in the row RTL (``seam_polarity[0]`` joins copy 0 to copy 1). Every
joint is also a routed wire in the row's DEF, drawn inside the pins it
joins: a Metal3 wire of 1.44 um across each seam, and a wire along the copy's
pin under each row port. The sign-off command extracts, times and traces the
row from those wires. A row port shape reaches 5 nm further into the row
than the copy's pin, on the pin's own track, because extraction stops on a
port shape that lies wholly inside a cell pin. The DEF script checks the pin
pairs from the abstract, and the GDS check reads the merged GDS and
compares, at every seam, the drawn metal that reaches the seam line from
either side:

========================== ==================================================
Seam join                  At each of the three seams
========================== ==================================================
pass-through pins, Metal3  4 of 4 pairs meet, over 0.2 um along the seam
rails, Metal1              474 shapes meet at the same heights
straps, Metal5             95 shapes meet at the same heights
========================== ==================================================

The sign-off command's DRC reads the copies as black boxes. ``make
check-row-drc`` therefore runs the kit's DRC deck, without its density
rules, on the merged GDS flattened in strips of 40 um: one across each seam
and one along each edge of the row. It found no violation in the seven
strips (run record Row sign-off with routed joints).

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
one hold table in its view. The other three pins agree within 2 ps. Both
runs read the views' unscaled SPEF, so the slow and fast slacks are
estimates of those corners, while the comparison between the runs is like
for like.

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

Bring-up
~~~~~~~~

The chip brings each copy up in this order:

==== ======================================================================
Step Action
==== ======================================================================
1    ``rst_n`` and ``reg_rst_n`` are low, and ``test_mode`` and ``scan_en``
     are 0. The readout receiver is held in reset with ``rst_n`` and the
     register port host with ``reg_rst_n``.
2    Both resets are released, in either order.
3    The host may raise ``cfg_req`` from the first ``reg_clk`` cycle after
     ``reg_rst_n`` is released, and holds it until ``cfg_ack`` rises.
4    Software writes the other configuration registers, then ``CONTROL``
     with the row position and enable at 1 (section Row position).
5    The copy accepts packet syncs from then on.
==== ======================================================================

Both clocks must run when the resets are released, because each release
and the handshake below pass through synchronizers.

The first access waits for the compute side, however early it is raised.
After every compute reset the compute side keeps a reset flag and serves
no request while the flag is set. The flag crosses to ``reg_clk`` as
``reset_done``, and the ``reg_clk`` side answers it, with its own request
low, through an echo that toggles on every ``reg_clk`` edge that sees the
flag. The flag clears on the fourth change of the echo. After a register
port reset the ``reg_clk`` side also waits for its synchronizers to refill
(two ``reg_clk`` edges) and for the compute side's acknowledge to be low
before it takes a request. The chip sees none of this except as a later
``cfg_ack``. The interface description (section Register port) bounds the
accesses around each kind of reset in cycles of both clocks.

Scan test
~~~~~~~~~

A copy enters and leaves scan test in this order:

==== ======================================================================
Step Action
==== ======================================================================
1    ``rst_n`` and ``reg_rst_n`` are asserted.
2    ``test_mode`` rises. From now on the reset synchronizers are
     bypassed, the clock gates follow ``scan_en`` and every SRAM enable is
     held low.
3    Both resets are released and stay high while the chains shift.
4    ``scan_en`` rises, and the chains shift with both clocks at 20 ns
     (section Scan).
5    To leave, both resets are asserted, ``test_mode`` and ``scan_en``
     return to 0, and the copy is brought up as above.
==== ======================================================================

The specification does not state the level of the resets during shift.
They must be high, because with the synchronizers bypassed a low reset pin
clears every flop of its domain at once. Capture (``test_mode`` at 1 and
``scan_en`` at 0) has no constraints of its own, because the specification
defines only the func and shift modes.

Row position
------------

The copies are identical, and each learns its place in the row from
software, through two fields of ``CONTROL`` (index 0x01):

====== ============ ===== =================================================
Bits   Field        Reset Use
====== ============ ===== =================================================
[0]    enable       0     packet syncs are accepted while it is 1
[5:4]  row position 0     c for copy c, counted from 0 at the west end
====== ============ ===== =================================================

Each copy registers the syncs once on their way east, so copy c sees them
c cycles after copy 0. The copy delays its samples by its row position P,
with P more registers behind the sample register, so the syncs at
``west_`` in cycle t + P belong to the samples at ``sample_`` in cycle t.
With P = c in every copy, the front end drives the samples of one chip
time into all four copies in the same cycle, the cycle in which it drives
the syncs into copy 0.

The position acts at once and must only be written while enable is 0 and no
packet is in progress. Until software has set it, the field is 0 and enable
is 0 too, so the copy ignores packet syncs and sends no frame. A copy c
that is enabled with position 0 takes its samples c cycles (4c chips) away
from their syncs and gives wrong results, and the specification gives the
copy no means to notice.

A compute reset alone returns ``CONTROL`` to its reset value with the rest
of the configuration, so software writes the position and enable again
after it. A register port reset alone leaves them as they are. The
pass-through registers are not reset, so a copy held in reset still passes
the syncs to the copies east of it.

SRAM BIST
---------

The chip can test the six SRAMs of each copy through the ``bist_`` port at
the west end of the south edge. The port runs on ``clk`` in functional
mode. ``test_mode`` must be 0, because test mode holds every SRAM enable
low, and ``rst_n`` must be released, because the port's registers are
compute flops. A compute reset during BIST ends it at once, with the
outcome that the interface description gives (section Requests that meet).
The pins stand on a pitch of 1.92 um:

================ ===== ===== ==================
Pins             Dir   Width x (um)
================ ===== ===== ==================
``bist_rdata``   out   64    142.56 to 263.52
``bist_mask``    in    64    265.44 to 386.40
``bist_wdata``   in    64    388.32 to 509.28
``bist_addr``    in    9     511.20 to 526.56
``bist_select``  in    3     528.48 to 532.32
``bist_men``     in    1     534.24
``bist_wen``     in    1     536.16
``bist_ren``     in    1     538.08
``bist_en``      in    1     540.00
================ ===== ===== ==================

Selecting an SRAM
~~~~~~~~~~~~~~~~~

``bist_select`` picks one SRAM port for the access:

=============== ============================================ ====== ========
``bist_select`` SRAM                                         Port   Words x
                                                                    bits
=============== ============================================ ====== ========
0 to 3          ``u_segment_mem[0]`` to ``u_segment_mem[3]`` single 512 x 64
4, 5            ``u_combined_mem[0]``, ``u_combined_mem[1]`` A      256 x 32
6, 7            ``u_combined_mem[0]``, ``u_combined_mem[1]`` B      256 x 32
=============== ============================================ ====== ========

The segment SRAMs are RM_IHPSG13_1P_512x64_c2_bm_bist and the combined
SRAMs RM_IHPSG13_2P_256x32_c2_bm_bist. For a combined SRAM bit 8 of
``bist_addr`` is unused, bits 31 to 0 of ``bist_wdata`` are written, and
bits 63 to 32 of ``bist_rdata`` read as 0. The SRAMs that are not selected
get their BIST memory enable at 0, so the two ports of a combined SRAM
cannot be exercised in the same cycle.

Accesses and read latency
~~~~~~~~~~~~~~~~~~~~~~~~~

A request is a cycle with ``bist_men`` at 1, and ``bist_wen`` for a write
or ``bist_ren`` for a read. ``bist_mask`` selects the bits that a write
changes (1 writes the bit). A read requested in cycle t passes these
stages:

====== =============================================================
Cycle  Stage
====== =============================================================
t      request at the pins, registered there
t + 1  at the selected SRAM's BIST inputs
t + 2  data on the SRAM's output
t + 3  in the wrapper's read register, then selected and registered
       at the port
t + 4  on ``bist_rdata``
====== =============================================================

``bist_rdata`` holds its value in cycles with no read. The specification
sets no minimum spacing between requests.

Handing the SRAMs over
~~~~~~~~~~~~~~~~~~~~~~

``bist_en`` may change at any time. Counting from the cycle t in which it
changes at the pin, the macro holds every SRAM enable at 0 in cycles
t + 1 to t + 3, and the SRAMs' own BIST enable changes at the edge at the
end of cycle t + 2. The enables are then low from one cycle before that
change to one cycle after it, as the SRAM datasheet requires, and a pulse
of ``bist_en`` shorter than three cycles is covered too. The controller
needs no quiet cycles of its own, but the requests that fall into that
window are dropped:

================= =========================== ===========================
Request in cycle  ``bist_en`` rose in cycle t ``bist_en`` fell in cycle t
================= =========================== ===========================
t - 1                                         the last one performed
t, t + 1, t + 2   not performed               ignored
t + 3 and later   performed                   ignored
================= =========================== ===========================

While BIST holds the SRAMs the functional side makes no SRAM access. When
``bist_en`` rises at the pin in cycle t, functional accesses end with that
cycle, because every SRAM enable is held at 0 from cycle t + 1
(specification, section BIST). As soon as the registered ``bist_en`` is 1,
packet control moves to its bist state from any state, and no packet sync
is accepted, that of the same cycle included. Tracking, the integrity pass
and the readout stop, and both result slots are discarded. A packet in
flight therefore ends without a frame, whether it is collecting segments or
in its integrity pass. What the readout receiver sees of a frame in
progress is given in the interface description (section Requests that
meet). ``STATUS`` bit 2 shows that BIST owns the SRAMs. The pass-through is
not among the units that BIST stops, so the copies east of one under BIST
keep receiving their syncs.

When ``bist_en`` falls, packet control returns to idle once the last of the
four BIST enable registers (q4) is 0, three cycles after the first (q1).
Packet syncs are accepted again from the cycle that the interface
description gives (section SRAM BIST) if ``CONTROL.enable`` is 1, with no
register write. The next packet does not depend on what BIST left in the
SRAMs, because every packet starts from an empty combined CIR
(specification, section Tracking) and both result slots were discarded.

Timing budgets
~~~~~~~~~~~~~~

The BIST budget is 4.0 ns in and out, half the ``clk`` period, because a
tester drives the port at the chip's edge (specification, section Clocks
and modes). Like every port budget it counts from the mean ``clk`` arrival
at the registers (section Clocks):

===================== ===== ======== ======== ================
Ports                 Dir   Max (ns) Min (ns) Drive or load
===================== ===== ======== ======== ================
every ``bist_`` input in    4.0      0.0      ``sg13g2_buf_2``
``bist_rdata``        out   4.0      0.0      0.020 pF
===================== ===== ======== ======== ================

Our constraints give these figures in func and in shift. Sign-off holds
the port to the same figures in func, with the same driver and a 20 fF
load. In shift its configuration has no BIST entry and holds the port,
with every other port that has no entry of its own, to 3.2 ns, and our
4.0 ns is the tighter of the two.

``bist_rdata`` leaves from a register at the port, so the SRAMs' read
registers, up to 1.3 mm from the pins, stay off the output budget. At the
slow corner sign-off's worst output of the whole macro is
``bist_rdata[51]``, with 1.372 ns of setup slack. The hand-off check gives
the bist group 1.191 ns of setup and 0.369 ns of hold at the slow corner
(an estimate, from the unscaled SPEF).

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

Release 1.1
-----------

Release 1.1 is an ECO on the routed layout of release 1.0. It adds the
full-scale flag in header bit 4 and reads 0x43484502 from ``ID``
(interface description, Result frame and Registers). The outline, the
pins and their order, the floorplan, the power grid, the clock tree and
the place of every 1.0 cell are kept. 129 cells are added on sites that
fillers gave up, 12 gates that nothing read any more are removed, and the
touched nets are routed again (run record ECO of release 1.1).

``make signoff`` builds the 1.1 hand-off set in ``build/handoff_eco1/``,
with the same file names as the 1.0 set and its own ``SHA256SUMS``. A chip
that places 1.0 copies can take the 1.1 set in their place without moving
anything: ``make compare-lef`` finds the two LEFs equal in size, pins and
obstructions. The files are not byte-identical, because the antenna
figures of ``scan_en`` follow the rerouted scan enable tree. The GDS,
netlist, Liberty and SPEF differ from 1.0 where the new cells and wires
are.

The clock arrivals move by at most 1 ps. Mean register arrival with the
sign-off command's parasitics, as in section Insertion at each corner:

============================== =========== =========== ===========
Mean arrival, 1.1 (ns)         slow        typical     fast
============================== =========== =========== ===========
``clk``                        2.074       1.324       0.892
``reg_clk``                    0.444       0.279       0.188
============================== =========== =========== ===========

After routing our own check measures a ``clk`` insertion of 1.816 to
2.218 ns over 5,716 sinks and a skew of 0.402 ns at the slow corner, the
limit being 2.7 ns and 0.6 ns. The hand-off constraints of 1.1 agree with
the layout's own timing within 0.1 ps on every clock and port group in
both modes at the three corners (``make eco-check-handoff``), and the
1.1 LEF with its GDS (``make eco-check-lef``, 1,572 pin shapes). The row
of four 1.1 copies is built from the 1.1 LEF and GDS alone, and its seam
paths agree between views and flat timing within 11.5 ps at every corner
(``make eco-check-row``).

Release 1.2
-----------

Release 1.2 has the function of release 1.1 with its idle register banks
behind clock gates (specification, Clock gating), and a readout that keeps
frames whole after BIST. Without BIST it equals 1.1 bit for bit and cycle
for cycle at every port. After ``bist_en`` has risen, a word left on offer
ends no later frame, and a result lost before BIST sets the overrun bit of
the next header that reaches the port (specification, Readout). The
layout is a new one with the readout repair made as an ECO on it. Its
placement, clock trees and routing are not those of 1.0, but the outline,
the pins with their order and places, the SRAM column and the power grid
are, and the sign-off run of level ``sts_che_lp`` holds ports, pins, pin
order and outline to the routed 1.0 layout. ``ID`` still reads 0x43484502, so the chip
tells 1.2 from 1.1 by the hand-off checksums and its own revision register.

``make signoff`` builds the 1.2 hand-off set in ``build/handoff_lp/``, with
the same file names as the 1.0 set. ``make lp-compare-lef`` finds its LEF
equal to the 1.0 LEF in size, pins and obstructions, so a chip that places
1.0 or 1.1 copies takes the 1.2 GDS, LEF and Liberty at the same places and
with the same TopMetal2 feed. The GDS, netlist, Liberty and SPEF are new.

What the chip sees as new is the clock insertion and the power. The 1.2
tree is shorter, because fewer flops hang on the free-running leaves. Our
own check after routing measures a ``clk`` insertion of 1.396 to 1.782 ns
over 5,728 sinks and a skew of 0.386 ns at the slow corner, against 1.816
to 2.218 ns and 0.402 ns for 1.1. The SRAM clock pins lead the latest
register by 0.32 to 0.39 ns (0.34 to 0.42 ns in 1.0). Arrivals from
``make lp-clock-insertion``, by the rules of section Insertion at each
corner, on the parasitics of the sign-off run of ``sts_che_lp``:

======= =========== ========== ===== ======== ====== ====== ====== =======
Corner  Clock       Sinks      Count Earliest Early  Mean   Late   Latest
                                     (ns)     mean   (ns)   mean   (ns)
                                              (ns)          (ns)
======= =========== ========== ===== ======== ====== ====== ====== =======
slow    ``clk``     registers  5,712 1.441    1.503  1.582  1.661  1.868
slow    ``clk``     SRAM pins  16    1.329    1.353  1.424  1.495  1.532
slow    ``reg_clk`` registers  87    0.553    0.575  0.605  0.635  0.643
typical ``clk``     registers  5,712 0.965    1.008  1.061  1.114  1.282
typical ``clk``     SRAM pins  16    0.905    0.918  0.966  1.014  1.023
typical ``reg_clk`` registers  87    0.346    0.366  0.386  0.405  0.416
fast    ``clk``     registers  5,712 0.688    0.724  0.762  0.800  0.932
fast    ``clk``     SRAM pins  16    0.660    0.671  0.706  0.742  0.752
fast    ``reg_clk`` registers  87    0.231    0.249  0.262  0.275  0.288
======= =========== ========== ===== ======== ====== ====== ====== =======

The mean ``clk`` arrival falls by 0.49 ns at the slow corner and by 0.13 ns
at the fast one, and the ``reg_clk`` mean rises by 0.16 ns, because 73 of its 87
flops now sit behind gates. A chip that balances its four copies
against the 1.1 figures must take the new ones. The sinks are 5,712
registers here against 5,697 in 1.0, because 1.2 adds ten flops that
register the read strobes of the SRAM read gates and two for the readout
repair, and three came with 1.1.

Power per copy on the testbench's sustained workload at the typical corner
falls from 32.31 mW (1.1) to 26.30 mW, 6.0 mW less for each copy and 24 mW
less for the row of four. The split by group and unit is in the power
reports of ``sts_che_eco1`` and ``sts_che_lp`` in runs/.
