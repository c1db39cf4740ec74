ECO of release 1.1
==================

Release 1.1 adds the full-scale flag (header bit 4) and raises the ID to
0x43484502. The chip keeps the 1.0 outline, pins, floorplan and placement,
so the change is an ECO on the routed 1.0 layout (``make eco``), with the
RTL change as a patch in eco/ that make applies to a copy.

Start
-----

The start is the routed 1.0 layout that make builds from the frozen files
on 8 layout threads. Its DEF came out byte for byte the one of the release
1.0 run in a fresh clone. Its GDS did not, because the writer stamped the
date into it, so ``flow/gds.py`` now writes no timestamps, and two GDS
written from the same DEF are equal. ``make start-checksums`` recorded
both files' SHA-256 in ``eco/release_1.0.sha256``, and ``make check-start``
runs ahead of every ECO and fails on a difference (seen once with one digit
of the record changed).

Plan
----

``flow/eco_plan.py`` reads the 1.0 and the patched synthesis. Our first
comparison, by the structure of each register's cone, marked 3,355 of
5,800 endpoints as changed, because the synthesis maps logic that the patch
never touches in other ways once anything changes. The plan therefore
compares the cones' functions over 65,536 random patterns given to the
same register outputs, ports and macro pins on both sides. That finds
exactly the expected endpoints:

.. code-block:: text

   eco_plan: 15 endpoints changed, 3 registers added, 0 removed, 121 gates in their cones
     changed u_readout.g_entry[0].entry[4]$_DFF_P_ D      (and entries 1 to 3)
     changed u_registers.read_hold[0]$_DFF_P_ D           (and bit 1: the ID)
     changed u_tracking.full_scale$_DFFE_PP0P_ D          (new, and the two slot flags)

The cones are copied from the patched synthesis, buffers looked through,
and each copy stops where its net has the same function as a net that the
1.0 layout already has (41 such joins), so that the logic that computes,
for example, the readout's frame start is not built twice. A match over
random patterns is no proof: the equivalence step and the command's equiv
and rtl checks prove the result.

``flow/eco.tcl`` then places every new cell on the run of fillers nearest
the mean of the pins it joins, stitches each new flop into the nearest
scan chain of its clock, hangs it on the nearest clock leaf with room
under the fanout limit of 8, sweeps the gates left dead, removes the wires
of every touched net and routes them again (incremental global route,
detailed route). Every 1.0 cell stays where it is.

Trials
------

Trial 1 ran the first plan (118 gates). The command's frozen and equiv
checks passed, and the layout routed with no violation, but two checks
failed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst _22638_/Y 11 (at most 8)

The equivalence step ended undecided, with no proof, and named the data net
of the full-scale flag's register (``u_tracking.full_scale``) as the suspect.
Its message is kept with the tools' log excerpts.

The new loads had taken an inverter's net from 6 to 11. The undecided
proof was a fault of the RTL patch: the full-scale compare walked four
16-bit parts of each 32-bit write word, so two of its selects lay outside
the word. Simulation read them as 0, so the testbench could not see it,
while the synthesis was free to fill them. The compare now reads the two
parts of each word, and the plan has 121 gates.

Trial 2 gave every 1.0 net that the new loads take over the limit a copy
of its driver for the new loads, or a buffer behind a register. The
buffer behind ``u_readout.slot_state[3]`` took only the new load, so the
net still had 9 (the command's count). Trial 3 moves the old loads
farthest from the register onto the buffer too, until the net is back at
8, and checks a copied gate's inputs in turn. It passed every layout check
that the command makes. Its counts are the bounds of the ECO's goals.

====================== ================ ================ ================
Figure                 Trial 1          Trial 2          Trial 3
====================== ================ ================ ================
gates of the plan      118              121              121
cells added            123              129              129
cells removed          12               12               12
cells moved            0                \-               0
fillers that gave way  196              204              202
fillers placed again   231              \-               253
nets touched by edits  252              261              261
nets rerouted          540              \-               511
router violations      0                0                0
fanout                 fail (11)        fail (9)         pass
equivalence (own)      undecided        \-               pass
====================== ================ ================ ================

Cells added in trial 3: 121 gates, 3 scan flops, 2 tie cells and 3 driver
copies. The command counts no fill cells in its cell figures, and its
[frozen] check takes none as a change, so the fillers are counted in the
ECO's own summary only. Cells moved stay at 0.

Before and after
----------------

Timing from the command's own extraction (worst over modes and corners;
hold at the fast corner), clocks from ``make check-clock`` and
``make eco-check-clock`` at the slow corner after routing.

====================== ================ ================
Figure                 Release 1.0      ECO, trial 3
====================== ================ ================
setup WNS              +0.798 ns        +0.737 ns
hold WNS               +0.044 ns        +0.044 ns
clk sinks              5,713            5,716
clk insertion          1.815 to 2.217   1.816 to 2.218
                       ns               ns
clk skew               0.402 ns         0.402 ns
reg_clk skew           0.007 ns         0.007 ns
scan chain 2           814 flops        817 flops
====================== ================ ================

The three new flops joined chain 2 (the two slot flags after
``u_readout.slot_packet[1]`` and ``[3]``, the packet's flag after
``u_readout.g_entry[0].entry[7]``), and the gate-level scan shift passes
through all eight chains. They hang on ``clknet_leaf_114_clk`` and
``clknet_leaf_155_clk``, 11 and 46 um from the leaf drivers.

Not run here: the full sign-off of the ECO, its views and its row, which
the release run records (run record Release 1.1).
