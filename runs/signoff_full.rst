First full sign-off runs
========================

We ran the sign-off command in full on ``sts_che`` twice on routed
layouts, and once on the row, before the RTL freeze.

Macro, first routed layout
--------------------------

The first run (layout of the register port as first built) passed every
check but two:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 1223 crossings with no [[crossing]] entry: cfg_addr[7]
         (asynchronous) to u_registers.read_hold[9] (clk), cfg_wdata[9] (asynchronous) to
         u_registers.threshold3[9] (clk), ...
   ERROR record       runs/signoff.csv has no row for sts_che
   PASS  drc          3 of 3 items passed, 1291 s
   PASS  lvs          11 of 11 items passed, 546 s
   PASS  ir           2 of 2 items passed
   PASS  slack        39 of 39 items passed (setup +0.465 ns, hold +0.035 ns)

The register file decoded the host's address and write data straight from
the pins on ``clk``, behind the synchronized request. That is safe because
the host holds the bus, but the check wants every flop that a crossing bus
reaches to be enabled by a synchronizer alone. We first added ``clk`` flops
that take the bus on the synchronized request. The second run then failed
in a new way:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail qualified/cfg_addr: u_registers.access_addr[0] takes cfg_addr with no
         select, enable or clock gate that follows from a listed synchroniser out of
         asynchronous
   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.019434 ns, bist_wdata[33] to
         u_bist.sram_bist_wdata[33]$_DFF_P_/D; 68 of 12715 endpoints miss

The pins are asynchronous to ``clk`` and the request synchronizer comes
from ``reg_clk``, so the qualifier came from another domain. The register
port now keeps a copy of the bus in ``reg_clk`` flops, taken as it raises
the request, and the ``clk`` side takes that copy. The constraints bound the
flop-to-flop crossing by one compute period, like the other crossings.

The hold misses were input ports at the fast corner, with input delays of
0 ns. The layout stages had loaded the slow corner alone, so hold was
repaired there only. They now load both corners.

============================== ============ ============
Figure                         First run    Second run
============================== ============ ============
crossings without an entry     1,223        41 flops
setup WNS, worst corner        +0.465 ns    not kept
hold WNS, fast corner          +0.035 ns    -0.019 ns
hold misses                    0            68
DRC, LVS, IR                   pass         not reached
============================== ============ ============

The second run was stopped once its failures were known, since the layout
had to be rebuilt for the register change.

Row, first run
--------------

The row's first full run failed most checks, for three causes:

- The row joins its copies by abutment and owns no wire. The command stops
  on every check that extracts or traces wires: ``the layout holds no
  routed net`` (routing), ``extraction found no routed net`` (parasitics,
  slack, clocks, electrical, sdc, constrained, corners, exceptions, power,
  ir) and ``the database holds no routed wire`` (drc, lvs).
- Gate-level runs from random starts tripped the copies' RTL assertions at
  4 ns, because the testbench held the resets low from time 0 and no flop
  saw a reset edge. The testbenches now start with the resets released and
  lower them at 1 ns.
- Coverage (88.9% of branches) and mutants (16 of 30) are drawn over the
  row's own wiring, which a single packet per copy does not exercise. The
  row testbench gains a run that drives every port of every copy.

Macro, rebuilt layout
---------------------

With the held bus and hold repaired at both corners, the whole macro was
rebuilt from synthesis and the third run passed every check:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed, 510 s
   PASS  drc          3 of 3 items passed, 1188 s
   figures: setup_slack_ns=0.79803 hold_slack_ns=0.044272 power_mw=32.266
   SIGNOFF PASS sts_che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ran with ``--record``, which wrote the main figures to runs/signoff.csv.

Row, after the macro passed
---------------------------

The row's testbench gained its ports run, and the row's configuration now
counts the four copies as its cells and names the copies' resets as
crossings that each copy synchronizes itself. With the macro passed, the
row's bench, coverage (96.0% of branches), mutants (27 of 30), gate-level
runs, crossings and levels pass. The checks that need the row's own wires
still stop:

.. code-block:: text

   ERROR parasitics   error run: extraction found no routed net
   ERROR routing      error rules: the layout holds no routed net; give the
                      database from after detailed routing
   ERROR drc          error run: the database holds no routed wire
   SIGNOFF OPEN sts_che_row (not signed off): 16 passed; open: routing, antenna,
   power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
   constrained, exceptions

Each of these stands in signoff/pending as a ``tool:`` row, with the check
of our own that stands in for it. Not tried yet: giving the row's DEF a
short wire on every seam and port net so that extraction has something to
read, which would also make the command run the kit's DRC on the row's
GDS, about four times the macro's 20 minutes.

============================== ============ ============ ============
Figure                         Macro, 1st   Macro, 3rd   Row, last
============================== ============ ============ ============
verdict                        FAIL         PASS         OPEN
setup WNS, worst corner        +0.465 ns    +0.798 ns    not run
hold WNS, worst corner         +0.035 ns    +0.044 ns    not run
seam difference, worst corner  14.2 ps      11.4 ps      (make check-row)
============================== ============ ============ ============

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit ``2855fd7`` rebuilt the macro
from synthesis to GDS, the views, the row and the hand-off set, and ran
every step: 13 passed, 0 failed. The layout came out the same as the one
recorded above (setup +0.798 ns, hold +0.044 ns, row seam difference
11.4 ps), the macro's run gave ``SIGNOFF PASS sts_che: 30 passed`` with its
figures within 2% of runs/signoff.csv, and the row's gave ``SIGNOFF OPEN``
with every open check on a ``tool:`` row.

