Release 1.2
===========

The release run is a fresh clone of ``8101f56`` with an empty build folder
on 8 layout threads. ``make signoff`` built and signed off release 1.0
first (17 steps, 1 hour 50 minutes, and ``check-start`` of 1.1). It
was then stopped, and the steps of 1.1 (``ECO_SIGNOFF_STEPS``) and of 1.2
(``LP_SIGNOFF_STEPS``) ran side by side as two ``make signoff`` calls in
the same clone, each with ``SIGNOFF_STEPS`` set to its release's list,
after ``make eco-sources lp-sources extra-sources`` had written the shared
source copies once. The two lists share no build folder. The steps are
exactly those of one ``make signoff``; only their order differs, to fit the
run into the session. The ``--release`` runs of each level followed as soon
as the level was built, with the commands of ``make release``.

Every step passed: 17 of 17 for 1.0, 22 of 22 for 1.1 (``check-start``
included) and 21 of 21 for 1.2, 60 in all. The 1.1 and 1.2 parts took 2
hours 33 minutes side by side, most of it in the two macro sign-off runs and
the two row strip DRC runs. The 1.2 DEF, GDS and hand-off set equal those of
the development runs at ``1278a90`` byte for byte, and so do the 1.0 and 1.1
verdicts and figures those of the release runs of 1.1.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN sts_che_row (not signed off): 30 passed; open: slack, electrical; not applicable: frozen, rebuilt
   SIGNOFF PASS sts_che_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN sts_che_row_eco1 (not signed off): 30 passed; open: slack, electrical; not applicable: frozen, rebuilt
   SIGNOFF PASS sts_che_lp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN sts_che_row_lp (not signed off): 30 passed; open: slack, electrical; not applicable: frozen, rebuilt

With ``--release``, ``sts_che``, ``sts_che_eco1`` and ``sts_che_lp`` gave
SIGNOFF PASS, and ``sts_che_row`` SIGNOFF FAIL on its two open checks, as a
release run must with items open. The release runs of the 1.1 and 1.2 rows
were started last and are not recorded here.

Figures
-------

===================================== ========== ========== ==========
Figure                                1.0        1.1        1.2
===================================== ========== ========== ==========
setup WNS (ns)                        +0.798     +0.737     +0.436
hold WNS (ns)                         +0.044     +0.044     +0.058
power, typical, workload (mW)         32.27      32.31      26.29
row power (mW)                        129.06     129.23     105.15
row seam paths, views against flat    \-         11.5 ps    18.4 ps
mutants, all and control              29/30,     29/30,     30/30,
                                      19/20      19/20      19/20
===================================== ========== ========== ==========

The rows' own slack reads -0.520 ns of output setup at 1.0 and 1.1 and
-0.018 ns at 1.2, and -1.580, -1.581 and -1.222 ns of hold, all on port
paths, the ``tool:`` rows of signoff/pending. Not run here: the release runs
of the 1.1 and 1.2 rows (see above), a DRC of the whole merged rows outside
the strips, and metal density at any level.
