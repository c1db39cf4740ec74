Release 1.0 of sts_che
======================

Release 1.0 is the first hand-off of ``sts_che``, the STS channel estimator
macro, and of ``sts_che_row``, the row of four abutted copies that the chip
places. The RTL is the one frozen at the outline's freeze, with LAGS = 64,
and the layout is 1,448.64 by 1,810.62 um in IHP SG13G2.

Hand-off set
------------

``make handoff`` writes the set to ``build/handoff/`` with a
``SHA256SUMS`` list. The integration notes (section Views and the row)
describe each file and how it was checked.

===================================== ================================================
File                                  Contents
===================================== ================================================
``sts_che.gds``                       layout of the routed macro
``sts_che.lef``                       abstract, checked against the GDS by ``make check-lef``
``sts_che_<corner>.lib``              timing views at slow, typical and fast
``sts_che.v``                         final netlist
``sts_che_<corner>.spef``             parasitics at slow, typical and fast, extracted
                                      with the flow's nominal rules at every corner
``sts_che_<mode>_<corner>.sdc``       plain SDC for func and shift at each corner,
                                      checked against the layout by ``make check-handoff``
===================================== ================================================

The row is assembled from the LEF and GDS of this set alone.

What is signed off
------------------

``sts_che`` is signed off by the sign-off command's full run and its
``--release`` run, both from a clean clone of the release commit. Their
verdicts and figures are in the run record Release 1.0, and the README's
table of targets gives them against the specification's limits.

Open items
----------

``sts_che_row`` stands at SIGNOFF OPEN. Two checks fail on items that the
command cannot judge at a level with no register and no cell of its own,
and each is a ``tool:`` row in ``signoff/pending``:

========================= ==============================================================
Check                     Cause and stand-in
========================= ==============================================================
slack, port paths         The command counts the row's port budgets from the clock at
                          the row's ports, so each port path misses by the copies' own
                          clock insertion. The macro's own run times the same pins from
                          the mean register arrival, and ``make check-row`` holds the
                          views to flat timing on every seam path.
electrical, port buffers  The command sees no buffer behind a view's pins. The macro's
                          own electrical check finds one behind every pin.
========================= ==============================================================

These figures rest on estimates and are marked so in the integration
notes: the IR drop (at the assumed TopMetal2 feed of 75.6 um), the power
(typical corner, activity without cell delays) and the hand-off SPEF
(nominal extraction rules at every corner). Metal density is checked at
neither level, so fill is the chip's.

Known defect
------------

The readout of this release mishandles the word that BIST leaves on offer.
When ``bist_en`` rises while the receiver holds a frame's word (its header,
a middle word or its last word), the macro can start the next frame while
that word still waits. Taking the held word, or the aborted word after it,
then ends the new frame in its middle: frames that follow BIST can merge,
and a later packet can write the slot that is being read. A frame that
BIST discards before its header is offered also takes the overrun bit with
it, so a result lost before BIST goes unreported. Without BIST the readout
is correct. Release 1.2 carries the repair (its release note, section
Readout repair).
