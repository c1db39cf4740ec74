Release 1.1
===========

Four release runs were made, each ``make signoff`` in a fresh clone with
an empty build folder on 8 layout threads, which builds and signs off
release 1.0 and then the ECO of release 1.1, and then ``make release`` for
all four levels. The second, at ``dcc0525``, is the one that the README and
the release note quote. The third, at ``9b553ec``, which changes only the
documents that quote the second, repeated it, and so did a fourth, at
``480a0e2``, which only records the third. The first, at ``f8cbc6a``, is
kept below as it ran.

Release run at 480a0e2
----------------------

``make signoff`` in a fresh clone of ``480a0e2`` ended with ``37 passed,
0 failed`` after 1 hour 52 minutes, with the same second make beside it;
the 1.0 pair's ``--release`` runs took 9 minutes and the 1.1 pair's 10.
The verdicts are those of the run at ``9b553ec`` below, line for line. The
1.0 and 1.1 DEF and GDS, both rows' GDS and both hand-off sets equal those
of the run at ``dcc0525`` byte for byte, and every figure of the eight
sign-off reports equals that run's but the simulation times: here every
macro run kept survivor 24 and read 29 of 30 mutants, 19 of 20 in control
logic.

Release run at 9b553ec
----------------------

``make signoff`` in a fresh clone of ``9b553ec`` ended with ``37 passed,
0 failed`` after 1 hour 46 minutes, with the same second make beside it as
at ``dcc0525``; the 1.0 pair's ``--release`` runs took 8 minutes and the
1.1 pair's 12. The 1.0 and 1.1 DEF and GDS, both rows' GDS and both
hand-off sets equal those of the run at ``dcc0525`` byte for byte. The
verdicts are the same:

.. code-block:: text

   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN sts_che_row (not signed off): 30 passed; open: slack, electrical; not applicable: frozen, rebuilt
   SIGNOFF PASS sts_che_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN sts_che_row_eco1 (not signed off): 30 passed; open: slack, electrical; not applicable: frozen, rebuilt
   with --release:
   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL sts_che_row (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt
   SIGNOFF PASS sts_che_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL sts_che_row_eco1 (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt

Every figure of the eight sign-off reports equals that of the run at
``dcc0525`` but the simulation times and one draw of mutants. In the 1.1
macro's full run and the 1.0 macro's ``--release`` run the command set
survivor 24 aside and drew another in its place, which the bench caught:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 382 s
         note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: survivor 92 (control): .../eco1_src/rtl/che_tracking.sv:803: bit 0 of a constant inverted in 'tracking_busy <= 1'b0;', in the logic of u_tracking.tracking_busy

Those two runs read 30 of 30 over all modules; the 1.0 macro's full run
and the 1.1 macro's ``--release`` run kept survivor 24 and read 29 of 30,
as at ``dcc0525``. Control logic reads 19 of 20 in all four.

Release run at dcc0525
----------------------

``make signoff`` in a fresh clone of ``dcc0525`` ended with ``37 passed,
0 failed`` after 1 hour 43 minutes. A second make in the same clone built
the ECO, its views, hand-off set and row once the 1.0 layout was done, and
the steps of ``make signoff`` then found them built. The 1.0 pair's
``--release`` runs took 9 minutes, started once the 1.0 levels had passed,
and the 1.1 pair's took 9 minutes, started after the 1.1 row's strip DRC.
The commits after ``dcc0525`` change documents and run records only.

``make check-start`` found the rebuilt 1.0 DEF and GDS equal to
``eco/release_1.0.sha256``. The ECO's plan counted 15 changed endpoints,
3 new registers and 121 gates, and the ECO's DEF and GDS equal those of
the run at ``f8cbc6a`` byte for byte, as do both hand-off sets (compared by
their ``SHA256SUMS``).

.. code-block:: text

   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN sts_che_row (not signed off): 30 passed; open: slack, electrical; not applicable: frozen, rebuilt
   SIGNOFF PASS sts_che_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN sts_che_row_eco1 (not signed off): 30 passed; open: slack, electrical; not applicable: frozen, rebuilt
   with --release:
   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL sts_che_row (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt
   SIGNOFF PASS sts_che_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL sts_che_row_eco1 (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt

The 1.1 macro's full run, in excerpt:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 119 s
   PASS  bench        16 of 16 items passed, 224 s
   PASS  slack        39 of 39 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  drc          3 of 3 items passed, 987 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 75 s
   PASS  record       16 of 16 items passed, 0 s
   figures: setup_slack_ns=0.73732 hold_slack_ns=0.044266 power_mw=32.308 synth_cells=27910

The rows' two ``tool:`` checks, run again here with the command of the
first run (1.6d), gave the same items: 1.0 row setup -0.52007 ns and hold
-1.5797 ns at slow; 1.1 row setup -0.52035 ns at slow, hold -1.5806 ns at
slow, -1.09 ns at typical and -0.80809 ns at fast; 1,544 ports without a
buffer at both. Every figure of the tables below came out the same in this
run: clock insertion and skew, power, IR drop, coverage, mutants, faults,
hand-off constraints (0.1 ps), LEF checks, the row checks (11.4, 10.2,
9.1 ps at 1.0 and 11.5, 10.3, 9.1 ps at 1.1) and the strip DRC (0 in 7
strips at both).

Not run: a DRC of the whole merged rows outside the strips, and metal
density at either level.

Release run at f8cbc6a
----------------------

The release run is ``make signoff`` in a fresh clone of commit
``f8cbc6a`` with an empty build folder, on 8 layout threads, which builds
and signs off release 1.0 and then the ECO of release 1.1, and then
``make release`` for all four levels. The 1.0 pair's release run started
as soon as its levels had passed in ``make signoff``, beside the ECO's
steps. The clone then took the commits up to ``13d8e03``, which add the
testbench run ``full_scale_near`` to the 1.1 patches and change CI and
documents, and the 1.1 pair's release run read those sources. The commits
after ``13d8e03`` change documents and run records only.

Release 1.0 levels
~~~~~~~~~~~~~~~~~~

The rebuilt 1.0 layout came out as before, and ``make check-start`` found
its DEF and GDS equal to ``eco/release_1.0.sha256``. The macro passed its
full run (31 checks, faults 6 of 6, record within 2%) and its release run.
The row stayed open on the two ``tool:`` rows of 1.0 and failed its
release run on them, as it must:

.. code-block:: text

   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN sts_che_row (not signed off): 30 passed; open: slack, electrical
   with --release:
   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL sts_che_row (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt

Release 1.1 levels
~~~~~~~~~~~~~~~~~~

``make eco`` ran the plan (15 endpoints, 3 new flops, 121 gates) and the
edit, and its DEF, GDS and hand-off set equal those of trial 3 byte for
byte (record ECO of release 1.1). The macro passed in full:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 12 changes
         note: clock_tree: frozen.except allows 3 changes
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.73732 hold_slack_ns=0.044266 power_mw=32.308
   SIGNOFF PASS sts_che_eco1: 32 passed; not applicable: rebuilt, levels

The row of four 1.1 copies, built from the 1.1 LEF and GDS alone, stays
open on the same two checks as the 1.0 row, with the same cause and the
same figures to the picosecond, each a ``tool:`` row of its own in
``signoff/pending``:

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail output_setup/func/slow_1p08V_125C: -0.52035 ns (at least 0),
         u_copy_0/bist_rdata[51] to bist_rdata_0[51]
         fail hold/func/slow_1p08V_125C: -1.5806 ns (at least 0), scan_in_0[6] to u_copy_0/scan_in[6]
   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 1544 ports meet logic with no buffer or pad between
   PASS  levels       1 of 1 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF OPEN sts_che_row_eco1 (not signed off): 30 passed; open: slack, electrical

Our own checks
~~~~~~~~~~~~~~

================================ ========================================= =========================================
Check                            1.0                                       1.1
================================ ========================================= =========================================
rebuilt layout                   equal to the recorded checksums           \-
clock, slow, after routing       insertion 2.217 ns, skew 0.402 ns         insertion 2.218 ns, skew 0.402 ns
floorplan and scan targets       0 misses                                  0 misses
equivalence with the RTL         proved                                    proved, with the patched RTL
four-state reset                 pass                                      pass, patched RTL
scan shift                       8 chains                                  8 chains, chain 2 of 817 flops
testbench                        8 runs (in sign-off)                      12 runs, segment update 109 cycles
hand-off constraints             0.1 ps, limit 5 ps                        0.1 ps, limit 5 ps
LEF against GDS                  pass, 1,572 pin shapes                    pass, 1,572 pin shapes
LEF against 1.0                  \-                                        same size, pins and obstructions,
                                                                           not byte-identical
row check, largest difference    11.4, 10.2, 9.1 ps                        11.5, 10.3, 9.1 ps
strip DRC of the row             0 in 7 strips                             0 in 7 strips
================================ ========================================= =========================================

``make signoff`` ended with ``37 passed, 0 failed`` after 2 hours 35 minutes. The 1.0 pair's ``--release`` runs took 12 minutes beside it.

The 1.1 pair's ``--release`` runs took 9 minutes on the sources of commit
``13d8e03``, whose testbench patch has the run ``full_scale_near``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS sts_che_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL sts_che_row_eco1 (not signed off): 30 passed; failed: slack, electrical

============================== ================== ==================
Figure                         Release 1.0        Release 1.1
============================== ================== ==================
macro verdict, full run        PASS               PASS
macro verdict, ``--release``   PASS               PASS
row verdict, full run          OPEN, 2 tool rows  OPEN, 2 tool rows
setup WNS, worst corner        +0.798 ns          +0.737 ns
hold WNS, fast corner          +0.044 ns          +0.044 ns
power, typical                 32.27 mW           32.31 mW
IR drop, VDD                   0.07%              0.07%
coverage, lines and branches   99.3%, 98.7%       99.3%, 98.7%
mutants                        29 of 30, 19 of 20 29 of 30, 19 of 20
faults, macro and row          6 and 3            5 and 3
row, worst seam difference     11.4 ps            11.5 ps
============================== ================== ==================

Not run in this run: a whole ``make signoff`` of a commit whose testbench
patch holds ``full_scale_near`` (the run at ``dcc0525`` above is one), a
DRC of the whole merged rows outside the strips, and metal density at
either level.
