Layout sign-off, first routed layout
====================================

This is the first run of the layout stages from the repaired placement to
GDS: channel relief, scan stitching, the clock trees with the early SRAM
clock, global route with antenna diodes, fill and detailed route, the
final views and the GDS merge. The sign-off command then ran the layout
and timing groups that a routed database allows:

.. code-block:: text

   signoff run signoff/sts_che.toml --only slack,clocks,electrical,placement,macros,grid,routing

First run
---------

The first sign-off run failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 84 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: readout_ready

The repair stage had put a buffer on every port, and the incremental
placement of the channel stage removed the one on ``readout_ready``, whose
path into the readout prefetch is among the tightest. The stages after
repair now mark every cell that is the only load or driver of a port as
not to be touched, so no later repair takes it out.

Second run
----------

.. code-block:: text

   PASS  placement    3 of 3 items passed, 12 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  macros       11 of 11 items passed, 28 s
   PASS  electrical   19 of 19 items passed, 68 s
           note: 256 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        39 of 39 items passed, 69 s
   PASS  clocks       16 of 16 items passed, 164 s
   PASS  routing      6 of 6 items passed, 212 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   SIGNOFF PARTIAL sts_che (not signed off): 7 passed

The worst items of slack and clocks:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.46466 ns, u_bist.source[2]$_DFF_P_/Q to u_bist.bist_rdata[40]$_DFFE_PP0P_/D
   hold/func/slow_1p08V_125C   0.20998 ns, sample_q[15] to u_input.delay_line[39]$_DFF_P_/D
   port_skew/func/slow_1p08V_125C/clk  0.10565 ns (at most 0.5), 0 of 621 port registers over
   slew/func/typ_1p20V_25C     54.731 ps (at most 150), 0 of 5701 pins over

Figures
-------

Timing is at the slow corner under the functional constraints. The flow's
figures use its own parasitics at each stage, and sign-off extracts the
routed layout afresh at every corner.

=================================== ========= ========= =========
Stage                               WNS (ns)  TNS (ns)  Hold (ns)
=================================== ========= ========= =========
After the tree, placement estimate  +0.686    0         +0.101
After global route                  +0.608    0         +0.123
After detailed route, extracted     +0.670    0         +0.163
Sign-off, slow corner               +0.465    0         +0.210
Sign-off, fast corner               +2.667    0         +0.035
Sign-off, shift mode, fast corner   +9.226    0         +0.038
=================================== ========= ========= =========

========================================= =====================
Figure                                    Value
========================================= =====================
Global route edges over their tracks      0
Router violations, after detailed route   0
Antenna violations (check_antennas)       0
Cells, without fill                       34,314
Cell area, SRAMs                          0.6366 mm2, 0.7929 mm2
Utilization                               56.2%
Signal wire                               2.93 m
``clk`` mean insertion (slow, typ, fast)  2.203, 1.388, 0.920 ns
``clk`` insertion and skew, our check     2.354 ns, 0.418 ns
========================================= =====================

The stages took these times on 8 threads, each run on its own from the
repaired placement:

=========== ========
Stage       Time (s)
=========== ========
channels    7.1
stitch      1.7
cts         14.4
grt         27.5
route       14.0
final       3.2
gds         5.4
check-clock 56.1
=========== ========

The whole flow from the floorplan to GDS and both clock checks took 135 s.

Beyond sign-off, the equivalence check proved the final netlist equal to
the RTL with ``scan_en`` held at 0, and the gate-level scan shift passed
through all eight chains of the final netlist in the order that the
stitch stage wrote:

.. code-block:: text

   shift cycles 1632 at 20.0 ns, end at 32700.000 ns
   SCAN SHIFT PASS

Not run or open
---------------

- drc, lvs, antenna, power and ir were not run on this GDS. The GDS has
  not been read by the kit's decks yet.
- The flow repairs hold at the slow corner alone. Hold at the fast corner
  is 35 ps, met but thin, and sign-off is the only place where it is seen.
- The feed pitch that the integration notes assume for the chip's
  TopMetal2 has no IR run behind it.
