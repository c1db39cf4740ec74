Readout repair of release 1.2
=============================

The readout of releases 1.0 to 1.2 let a word that BIST left in the output
register end the next frame. ``frame_done`` (valid, ready and last) empties
the slot that ``frame_slot`` names, and ``bist_start`` empties both slots
and the prefetch buffer but leaves the output register alone. Once BIST was
over, ``start`` needed only that no slot was streaming, so it started the
next released frame while the old word still waited at the port. Taking
that word, or the aborted word after it, then emptied the new frame's slot
in its middle: the next ready frame started too, its header went into the
prefetch buffer among the first frame's words, and a later claim could
take the slot still being read. The overrun flag was cleared at ``start``,
one cycle or more before the header reached the output register, so a
frame that BIST discarded before its header was offered took the flag with
it.

Fix
---

``repair/readout.patch``, applied after the clock gating patches of lp/:

- a flop ``discarded``, set by ``bist_start`` and cleared by the next word
  that leaves the prefetch buffer. ``frame_done`` ignores a last word that
  carries the mark, so the cut frame's offered word, its aborted word and
  a held last word end no frame.
- a flop ``lost_since_start``, the losses seen since the current frame
  started. The header still takes ``overrun`` at ``start``, but ``overrun``
  is cleared (to ``lost_since_start``) only when that header enters the
  output register.

Without BIST the outputs are unchanged: ``frame_done`` is the old one
while ``discarded`` is 0, and between a frame's start and its header's move
no other header is built, so ``overrun`` reads the same at every later
start. The locked 1.1 testbench passes its 12 runs on the repaired RTL, and
``make readout-proof`` proves the two readouts equal at every port with
BIST held off.

Tests
-----

Four runs in a copy of the release bench (``tests/readout``), each fails on
the 1.2 RTL without the repair (``make readout-bench-unrepaired``):

.. code-block:: text

   bist_held_header FAIL  frame of packet 1 (word 0 held, 1 packet behind it, a stall in the next frame): 93 words, expected 67
   bist_held_middle FAIL  frame of packet 1 (word 30 held, 1 packet behind it, a stall in the next frame): 93 words, expected 67
   bist_held_last   FAIL  frame of packet 1 (word 66 held, 1 packet behind it, a stall in the next frame): 93 words, expected 67
   bist_overrun_sweep FAIL  frame of packet 3 (bist_en 1 cycle after the last word moved): header 03010180, expected 030101c0
   failed on the unrepaired RTL, as they must: bist_held_header bist_held_middle bist_held_last bist_overrun_sweep

All four pass on the repaired RTL, in the sign-off command's bench run of
``sts_che_lp`` and at gate level on the routed netlist (``make
readout-gates-lp-final``).

Layout
------

=====  ================================================  ====================================================
Trial  Layout                                            Result
=====  ================================================  ====================================================
1      new layout of the repaired RTL, 1.2 settings      clock check failed after the tree: insertion 2.239
       (``6c5ae60``)                                     to 2.825 ns at ``u_dump.dump_data[11]``, limit 2.7
2      trial 1 with the old tree's inverters and         insertion 1.716 to 2.063 ns after routing, but
       buffers named for the tree builder (a setting     26.589 mW in the command's power check, over the
       that was not committed)                           26.5 mW goal
3      ECO on the first 1.2 layout, plan over 65,536     equivalence step NOT-EQUIVALENT; gate-level runs
       patterns                                          backpressure and full_scale_slots failed
4      trial 3 with 1,048,576 patterns (``7ba9c90``)     equivalence proved; the sign-off run below
=====  ================================================  ====================================================

In trial 1 the tree builder kept to buffers alone, which by its own report
added 25% to the tree's latency. Naming the inverters brought them back,
but the tree still came out about 0.35 ns later than the first 1.2 tree,
with 120 more clock cells. The small RTL change had moved the global
placement of the correlator and dump banks by several hundred um (a
correlator group gate from (1315, 748) to (846, 287) um), and every clock
gate of the tree sat 0.3 to 0.5 ns later on the trunk. The extra clock power
broke the goal, so a new layout was given up and the repair became a
functional ECO on the routed first 1.2 layout, as the 1.1 change was on
1.0.

``make lp-start-layout`` builds the first 1.2 layout from the unrepaired
sources into ``build/sts_che_lp_start``. Its DEF and GDS equal
``repair/release_1.2.sha256``, and its GDS is the released 1.2 hand-off
GDS byte for byte (``43044336...``). ``make lp-layout`` runs the 1.1 ECO's
plan, edit and route on it. The ECO script now follows inverters in a
clock tree, which the first 1.2 tree has and the 1.0 tree has not, and
names new cells ``repair_*``.

Trial 3 failed because the plan joined a new net (the synthesis's
``_00574_``) to a net of the layout (the output of ``_43428_``) that
differs from it in about one pattern in 40,000, so that no difference fell
within the 65,536 patterns. The equivalence step reported the designs
apart at ``u_combined_mem[1].u_sram.B_ADDR[7]``, with the suspects in the
new ``slot_state`` cone, and the gate-level bench showed merged frames
(word 126 of packet 0's frame was packet 2's header). With 1,048,576
patterns about 30 of them differ (6 and 8 in two draws of 262,144), and
the join is refused. The 1.1 ECO
keeps the default count and its plan.

.. code-block:: text

   eco_plan: 11 endpoints changed, 2 registers added, 0 removed, 46 gates in their cones
   cells added by the plan 55
   cells removed as dead 22
   fillers that gave way 93
   nets touched 110
   router violations 0

The 1.1 ECO runs the same scripts with its default prefix and pattern
count. A first version of the prefix change named its fanout copies
``_copy_*`` when make exported an empty prefix, and the rebuilt 1.1 GDS
then differed from its release. The cause was an ``export`` of the
prefix in the 1.2 make include, which handed every make an empty one;
``205a84f`` removes it, and the 1.1 ECO equals the released 1.1 GDS
(``7f3b9a25...``) again.

Sign-off
--------

From a fresh clone of ``bb2c112`` with an empty build folder on 8 layout
threads: ``make layout views handoff`` for the 1.0 footprint and LEF (23:31
to 23:36 UTC), then the 27 steps of 1.2 in ``make signoff`` (23:36 to
00:43, ``27 passed, 0 failed``), then the ``--release`` runs of both
levels. The routed DEF, GDS and hand-off set equal those of the
development run of the same commits in another clone, and ``make
lp-layout`` at ``f23865c`` and again at ``205a84f`` rebuilds the same DEF
and GDS.

.. code-block:: text

   SIGNOFF PASS sts_che_lp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN sts_che_row_lp (not signed off): 30 passed; open: slack, electrical; not applicable: frozen, rebuilt
   --release:
   SIGNOFF PASS sts_che_lp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL sts_che_row_lp (not signed off): 30 passed; failed: slack, electrical; not applicable: frozen, rebuilt

With ``--release`` the row fails on exactly the eight items of its
``tool:`` rows, as a release run must with items open.

================================  =================  =================
Figure                            first 1.2 layout   repaired
================================  =================  =================
setup WNS (ns)                    +0.436             +0.435
hold WNS (ns)                     +0.058             +0.058
power, typical, workload (mW)     26.29              26.30
cells after synthesis             27,431             27,464
``clk`` insertion, slow (ns)      1.301 to 1.739     1.396 to 1.782
``clk`` skew, slow (ns)           0.439              0.386
coverage, lines and branches      99.3%, 98.6%       99.3%, 98.7%
mutants, all and control          30/30, 19/20       30/30, 19/20
row power (mW)                    105.15             105.20
row check, slow (ps)              18.4               18.4
================================  =================  =================

The first 1.2 figures are those of the release run of ``7c4980d``. The
row's ``tool:`` rows read as before (output setup -0.018 ns, hold -1.222 ns
at slow and -0.696 ns at fast, 1,544 ports in port_buffers) with the
present command, 1.6d. The first sign-off run of the macro failed faults
(three of our clock and pin faults still named the folders of the old
layout, ``build/sts_che_lp/cts.def`` and ``scan.def``, which now lie in
``build/sts_che_lp_start``) and record (1,458 excepted endpoints against
1,454 recorded). Both were mended in ``a0b9375`` and ``bb2c112``, the
latter from a ``--record`` run.

Not run: the 1.1 levels' sign-off (their inputs are unchanged but for the
ECO scripts, whose 1.1 GDS is the released one), a DRC of the whole merged
row outside the strips, and metal density.
