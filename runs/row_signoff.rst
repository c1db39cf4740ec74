Row sign-off with routed joints
===============================

Before this run the row joined its four copies by abutment alone. The row's
DEF held the copies and its ports, but no wire, and the sign-off command
stopped on every check that extracts or traces wires (14 ``tool:`` rows in
``signoff/pending``). The kit's DRC deck never read the merged row GDS, so
nothing would have seen a shape of one copy within spacing of a shape of
the next.

Joints as wires
---------------

``flow/row.tcl`` now gives every signal net of the row one straight wire on
its pins' layer, drawn inside the pins it joins. A seam net gets a Metal3
wire of 1.44 um from the ``east_`` pin of one copy across the seam into the
``west_`` pin of the next, and a port net a Metal3 or Metal4 wire of
0.72 um along the copy's pin under the row port. That is 1,572 wires, all
on metal that the copies' pins already draw.

The first run with the wires stopped in extraction:

.. code-block:: text

   error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins:
   tilepin inside iterm.

The row's port shapes were the copies' pin shapes, and extraction refuses a
port shape that lies wholly inside a cell pin. With the port wires removed
it ran, but left 1,560 of 1,572 nets without parasitics. Each row port shape
now reaches one manufacturing grid step (5 nm) further into the row than
the copy's pin. That sliver is drawn metal in the GDS, on the pin's own
track and net, and the windowed DRC run below covers it along the south
edge.

Results
-------

The partial run on the layout and timing checks
(``--only`` placement to goals, ``build/signoff/row_layout1``) gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 138 s
   OPEN  slack        29 of 36 items passed, 163 s
         fail output_setup/func/slow_1p08V_125C: -0.52007 ns (at least 0),
         u_copy_0/bist_rdata[51] to bist_rdata_0[51]; 92 of 560 endpoints miss
         fail hold/func/slow_1p08V_125C: -1.5797 ns (at least 0), scan_in_0[6]
         to u_copy_0/scan_in[6]; 828 of 988 endpoints miss
   OPEN  electrical   18 of 19 items passed, 166 s
         fail port_buffers: 1544 ports meet logic with no buffer or pad between
   PASS  routing      6 of 6 items passed, 167 s
   PASS  clocks       2 of 2 items passed, 178 s
   PASS  power        10 of 10 items passed, 348 s
   PASS  ir           2 of 2 items passed, 438 s
   PASS  drc          3 of 3 items passed, 464 s
         note: black boxes, not checked inside: sts_che
   PASS  lvs          10 of 10 items passed, 529 s

The slack misses are all on port paths. The command counts the port
budgets from the mean clock arrival at the registers of the level it
times, and the row has no register of its own, so its reference falls
back to the clock at the row's port. The copies' registers see their clock
2.073 ns later at the slow corner (0.891 ns at fast), inside the views, so
every input looks that much too early for hold and every output that much
late for setup. The macro's own run times the same pins against the same
budgets from the copy's mean arrival, and passes. The seam paths, which
count from the copies' clocks on both sides, pass here.

The port buffer item looks for a cell between each row port and the logic,
and a copy's view shows none. Every one of those pins has its buffer
inside the copy, which the macro's own electrical check finds.

Both stay open as ``tool:`` rows, narrowed to the failing items, with the
macro's run and ``make check-row`` standing in.

The command's DRC reads the copies as black boxes, so it checks only the
row's own wires. ``make check-row-drc`` runs the kit's deck on the merged
GDS in 40 um strips: one across each seam and one along each edge of the
row, with the copies' layout inside. Markers within 2 um of a strip's cut
edge come from the cut and are set aside. The deck's density rules are
left out, since a strip is no density window, and the command does not
check density at either level.

The first version wrote each strip with its hierarchy, and the deck then
reported markers in the cells where it found them, in those cells' own
coordinates. The filter on the cut edges could not place them, so the
strips are now flattened before the deck reads them, and a marker in any
other cell fails the check. Every marker set aside in the seam strips lies
within 2 um of a cut edge. All seven strips are clean, the south one with
the port shapes included:

.. code-block:: text

   seam_0: 40.00 x 1810.62 um, 0 violations, 5263 markers at the cut edges set aside
   seam_1: 40.00 x 1810.62 um, 0 violations, 5263 markers at the cut edges set aside
   seam_2: 40.00 x 1810.62 um, 0 violations, 5263 markers at the cut edges set aside
   west: 40.00 x 1810.62 um, 0 violations, 2161 markers at the cut edges set aside
   east: 40.00 x 1810.62 um, 0 violations, 2254 markers at the cut edges set aside
   south: 5794.56 x 40.00 um, 0 violations, 4732 markers at the cut edges set aside
   north: 5794.56 x 40.00 um, 0 violations, 14444 markers at the cut edges set aside
   check_row_drc: PASS 0 violations in 7 windows

The seven strips took 35 minutes on four deck parts, most of it in the
two long strips. A Metal3 square of 0.1 um
across the second seam fails the check (fault ``seam_sliver``).

The layout and timing checks were then run again with ``--record``
(``build/signoff/row_record``), which wrote the row's figures to
runs/signoff.csv, and the row's three faults were caught (151 s).

========================= ========================== ==========================
Check                     Before (no wire)           After (routed joints)
========================= ========================== ==========================
parasitics                stops, no routed net       pass
slack                     stops                      open, port paths only
clocks, sdc, constrained  stop                       pass
corners, exceptions       stop                       pass
electrical                stops                      open, port buffers only
power, ir                 stop                       pass (129.06 mW, 4 copies)
routing, antenna          stop                       pass
drc                       stops                      pass (copies black boxes)
lvs                       stops                      pass (copies black boxes)
seams and edges, kit deck never run                  0 violations, 7 strips
========================= ========================== ==========================

Tried again with signoff 1.6d
-----------------------------

The 1.2 row's ``slack`` and ``electrical`` checks were run alone with
signoff 1.6d, by ``signoff run signoff/sts_che_row_lp.toml --only
slack,electrical``, at ``939230b`` and again at ``7f0a7dd``, on the layout
and views of the sign-off run of the readout repair. Both runs printed the
same lines but for their folders and times. The second, in excerpt::

   OPEN  slack        29 of 36 items passed, 3 s
       fail output_setup/func/slow_1p08V_125C: -0.018432 ns (at least 0),
            u_copy_0/bist_rdata[38] to bist_rdata_0[38]; 8 of 560 endpoints miss
       fail hold/func/slow_1p08V_125C: -1.2227 ns (at least 0),
            scan_in_0[4] to u_copy_0/scan_in[4]; 976 of 988 endpoints miss
       fail hold/func/fast_1p32V_m40C: -0.69587 ns (at least 0),
            scan_in_0[4] to u_copy_0/scan_in[4]; 976 of 988 endpoints miss
   OPEN  electrical   18 of 19 items passed, 3 s
       fail port_buffers: 1544 ports meet logic with no buffer or pad between
   SIGNOFF PARTIAL sts_che_row_lp (not signed off): 0 passed; open: slack, electrical

The shift mode and the typical corner miss on the same paths. The three
``tool:`` rows of the 1.2 row stay in ``signoff/pending``.
