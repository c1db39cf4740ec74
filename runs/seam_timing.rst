Seam timing from the views and flat
===================================

As soon as the first routed layout of ``sts_che`` existed, we wrote its
Liberty views at the three corners and ran the row check on them. The
check times the seam paths of ``sts_che_row`` once from the views and once
flat from the copy's netlist and SPEF, and allows 50 ps between the two.
Every seam pin missed, at every corner, with setup too good and hold too
poor in the views. Seam 0 (the other two seams read the same):

.. code-block:: text

   corner  seam signal        check  views (ns)  flat (ns)  difference (ps)  flat endpoint
   slow       0 segment_sync  hold        2.146      2.295           -149.1  u_copy_1/u_passthrough.east_segment_sync$_DFF_P_/D  FAIL
   slow       0 segment_sync  setup       3.428      3.259            169.3  u_copy_1/u_correlator.update[3]$_DFF_PP0_/D  FAIL
   typical    0 segment_sync  setup       5.040      4.937            102.5  u_copy_1/u_correlator.update[3]$_DFF_PP0_/D  FAIL
   fast       0 segment_sync  setup       5.988      5.924             63.6  u_copy_1/u_correlator.update[3]$_DFF_PP0_/D  FAIL

Plain arcs
----------

We wrote the fast view a second time with the derates set to 1.0 and
compared the two files. The setup and hold tables differ, and the
clock-to-output tables are the same to the last digit, so the model writer
derates the checks but not the arcs. The row's constraints, however, take
each arc as a late value. They put no late derate on the copies and derate
their early side by 0.95/1.05. A plain arc therefore launched a seam path
5% of the clock-to-output delay too early for setup and 9.5% too early for
hold, against the 5% that flat timing applies both ways.

The view script now scales the ``cell_rise`` and ``cell_fall`` tables of
every clock-to-output arc by the late derate of the constraints (1.05),
the early and the late table alike, 572 tables in each view. On the final
layout the arc to ``east_segment_sync`` at the slow corner goes from 3.610
to 3.791 ns.

Seam nets
---------

With the arcs scaled, ``segment_sync`` still read about 30 ps better for
setup in flat timing than in the views, at every corner. The flat run
reads the copy's SPEF once for each copy, and each copy's port nets end at
its edge, so a seam net kept the driving copy's wires as resistors and the
receiving copy's wires as bare capacitance. The ``west_segment_sync`` net
runs 63 fF of wire to its port buffer, and in flat timing that buffer saw
the seam driver's output with no wire delay at all. A short script now
joins each seam net from the two copies' port nets at the seam, and the
flat run reads those 12 nets once more, whole. The wire to that buffer
then takes 38 ps at the slow corner, as inside the copy's own view.

Results
-------

Largest difference over all seam pins and both checks, on the final
layout:

======== ========================= ========================== ==========================
Corner   Plain arcs (ps)           Scaled arcs,               Scaled arcs,
                                   seam nets by copy (ps)     seam nets joined (ps)
======== ========================= ========================== ==========================
slow     153.3                     34.5                       14.2
typical  99.0                      32.5                       12.4
fast     67.9                      31.1                       11.0
======== ========================= ========================== ==========================

At the slow corner 5% of the plain arc to ``east_segment_sync`` is
180.5 ps, which is the 146.0 ps that its setup path read with plain arcs
plus the 34.5 ps of the seam net. What remains is on ``segment_sync`` (8
to 14 ps), whose west pin loads the most registers and gets one setup and
one hold table in the view. The other three pins agree within 2 ps.

Two more findings along the way. The very first try timed the row with
ideal clocks. The timer then moved each copy's clock pin ahead by the clock
tree delay of its view (1.057 ns late at the launch, 0.717 ns early at the
capture, at the fast corner), and seam setup read 397 ps better than flat.
Both runs now propagate the clocks, as sign-off does. To see that the check
fails when it should, we fed the fast views run with the slow view once.
It failed on every seam pin, by up to 2,201 ps, and that input was not
kept.

Not covered: the spread of RC between corners, since all three corners are
extracted with one set of rules (record Extraction rules for the views),
and the sign-off command's own timing of the row, which had not been run on
these views.
