Release 1.0
===========

The release run is ``make signoff`` and then ``make release`` in a fresh
clone of commit ``bd26769``, with an empty build folder, on 8 layout
threads. The commits after it change documents and run records only.

An earlier attempt, from a clone of ``e8de1a0``, stopped in the macro's
faults check. From a clean build the macro's sign-off ran before the views were
built, so the fault that damages the fast view found no view to damage and
its clean run failed:

.. code-block:: text

   ERROR faults       5 of 6 items passed, 85 s
         error slow_arcs_in_fast_view: the command fails without the fault:
         FileNotFoundError: [Errno 2] No such file or directory: 'build/views/sts_che_slow.lib'

The views need only the routed layout, so they now come before the macro's
run, and the release run started again from a new clone.

Macro
-----

.. code-block:: text

   PASS  faults       6 of 6 items passed, 83 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_segment_update_cycles=109 synth_cells=27938 die_area_um2=2.6229e+06
   power_mw=32.266 period_ns=8.012 setup_slack_ns=0.79803 hold_slack_ns=0.044272
   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels

``make release`` then ran both levels with ``--release`` (12.5 minutes).
The macro passed again. At a release of over 10,000 cells the command
leaves out the kit's extra DRC rules (590 rules against 862 in the full
run, which passed too). The row failed, as it must while it has open
items, on the same two checks that stand open in its full run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 538 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL sts_che_row (not signed off): 30 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt

The routed DEF came out byte for byte the one of the previous full run,
so every layout figure equals that run's. What changed is around it: the die area is
now a goal (2,622,936.6 um2 against at most 2,622,937), the testbench
watches every SRAM port, and each of our own checks has a fault.

============================== ================== ==================
Figure                         Previous full run  Release 1.0
============================== ================== ==================
verdict                        PASS               PASS, and PASS at
                                                  ``--release``
setup WNS, worst corner        +0.798 ns          +0.798 ns
hold WNS, fast corner          +0.044 ns          +0.044 ns
die area goal                  not set            2,622,936.6 um2
power, typical                 32.27 mW           32.27 mW
IR drop, VDD                   0.07%              0.07%
coverage, lines and branches   99.3%, 98.7%       99.3%, 98.7%
mutants                        27 of 30, 19 of 20 29 of 30, 19 of 20
faults                         none listed        6 of 6 caught
DRC, full run                  0 (1,188 s)        0 (1,354 s)
LVS                            clean              clean
============================== ================== ==================

Row
---

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 156 s
         fail output_setup/func/slow_1p08V_125C: -0.52007 ns (at least 0),
         u_copy_0/bist_rdata[51] to bist_rdata_0[51]; 92 of 560 endpoints miss
         fail hold/func/slow_1p08V_125C: -1.5797 ns (at least 0), scan_in_0[6]
         to u_copy_0/scan_in[6]; 828 of 988 endpoints miss
   OPEN  electrical   18 of 19 items passed, 156 s
         fail port_buffers: 1544 ports meet logic with no buffer or pad between
   PASS  faults       3 of 3 items passed, 130 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN sts_che_row (not signed off): 30 passed; open: slack, electrical;
   not applicable: frozen, rebuilt

Both open checks fail only on the items of their ``tool:`` rows (record Row
sign-off with routed joints). Our own checks of the row in the same run:

.. code-block:: text

   check_row_drc: PASS 0 violations in 7 windows
   slow: 588 flat seam paths, worst setup 3.829 ns, worst hold 0.933 ns, largest difference 11.4 ps
   typical: 588 flat seam paths, worst setup 5.272 ns, worst hold 0.582 ns, largest difference 10.2 ps
   fast: 588 flat seam paths, worst setup 6.114 ns, worst hold 0.375 ns, largest difference 9.1 ps
   row check: PASS (limit 50 ps)

The hand-off checks in the same run: ``handoff sdc check: PASS (limit 5 ps)``
with a largest difference of 0.1 ps, and ``check_lef: PASS, 3 passed, 0
failed``. ``make signoff`` ended with ``17 passed, 0 failed`` after 78
minutes.

============================== ================== ==================
Figure                         Previous full run  Release 1.0
============================== ================== ==================
verdict                        OPEN, 14 tool rows OPEN, 2 tool rows
checks passed                  16                 30
parasitics, power, ir, drc,    stopped, no wire   pass
lvs, routing, clocks
setup WNS, worst corner        not run            -0.520 ns, port paths
                                                  only
hold WNS, worst corner         not run            -1.580 ns, port paths
                                                  only
seam difference, worst corner  11.4 ps            11.4 ps
seams and edges, kit deck      never run          0 in 7 strips
faults                         none listed        3 of 3 caught
============================== ================== ==================

Not run in this release: a flat timing run of the row from the copies'
netlists and parasitics for the port paths (the macro's own run times
them), metal density at either level, and a DRC of the whole merged row
outside the strips.
