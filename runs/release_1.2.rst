Release 1.2
===========

The release run is one ``make signoff`` in a fresh clone of ``7c4980d``
with an empty build folder on 8 layout threads, then the ``--release`` run
of every level. ``make signoff`` built and signed off release 1.0 first (17
steps, 03:06 to 04:49 UTC), then ran the steps of 1.1 and of 1.2 side by
side (22 and 21 steps, 04:49 to 07:24), each with its own log, after the
shared source copies were written once. It ended with ``60 passed, 0
failed`` after 4 hours 18 minutes. The ``--release`` runs of each level
were started as soon as the level was built, with the commands of ``make
release``: 1.0's pair by ``make release`` with ``RELEASE_PAIRS`` set to it,
beside the 1.1 and 1.2 steps, then the 1.1 and 1.2 macros once their
sign-off runs had passed, and the two rows last, by hand with the same
command lines. ``make release`` was not run as one call on all six levels.

Every figure and verdict equals that of the earlier release run at
``8101f56``, whose steps had run in three ``make`` calls, and the 1.0,
1.1 and 1.2 DEF, GDS and hand-off sets are byte for byte the same. Only the
commands' own simulation times differ. The commits between ``8101f56`` and
``7c4980d`` change documents, the order of ``make signoff``'s steps and
CI's list. The one commit after the run that touches the Makefile,
``5e940bf``, makes ``make ci`` call the same steps loop as ``make signoff``
and changes no build input.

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
SIGNOFF PASS, and the three rows SIGNOFF FAIL on their two open checks, as a
release run must with items open, each on the eight items of its ``tool:``
rows and no other:

.. code-block:: text

   SIGNOFF PASS sts_che: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL sts_che_row (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt
   SIGNOFF PASS sts_che_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL sts_che_row_eco1 (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt
   SIGNOFF PASS sts_che_lp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL sts_che_row_lp (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt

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
paths, the ``tool:`` rows of signoff/pending. They were tried again with
the present command (1.6d) and read the same. Our own checks of the rows
passed: the row check found views and flat timing at most 11.4, 11.5 and
18.4 ps apart on every seam path at 1.0, 1.1 and 1.2 (limit 50 ps), and
the strip DRC found 0 violations in 7 strips for each.
Not run here: a DRC of the whole merged rows outside the strips, and metal
density at any level.

CI (``.ci/run`` in a fresh clone of ``7c4980d`` with an empty HOME) passed
its 13 checks in 1,114 s on this machine, beside the 1.0 steps of the run,
and again in 1,297 s at ``5e940bf``, alone.
