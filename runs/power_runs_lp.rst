Power runs of the 1.2 layout
============================

Each run below is a full layout of level ``sts_che_lp`` (``make lp-layout``)
followed by the command's power check alone (``signoff run
signoff/sts_che_lp.toml --only power``), typical corner, the run
``test=workload`` from 0 ns to its end (323,917 ns). The layout takes under
two minutes to GDS, so every idea was judged on the routed database with the
command's own figure. The groups come from ``flow/power_report.py`` on each
run's instance report. None of these runs is a sign-off run: only the power
check was made.

=====  ================================================  ======  =====  =====  =====  ======  =====
run    RTL and flow                                      total   flops  clock  logic  repair  other
=====  ================================================  ======  =====  =====  =====  ======  =====
0      1.1 RTL, 1.0 flow settings                        32.18   16.26  6.44   4.49   2.18    0.45
1      1.2 RTL (lp/), SRAM clock margin 0.3 ns           26.29   12.44  4.28   4.53   2.14    0.49
2      run 1, placement keeps none of its own buffers,   27.39   12.53  5.12   4.59   1.88    0.85
       leaf drivers sized for 0.15 ns sink slew
3      run 2 without the sink slew setting               27.39   12.53  5.12   4.59   1.88    0.85
4      run 1, leaf slew aim 150 ps at the slow corner    26.17   12.40  4.20   4.53   2.14    0.49
5      run 1, every clock gate moved to its bank's       26.62   12.44  4.56   4.52   2.20    0.49
       centre before the tree
6      run 1, only gates outside their bank and over     26.55   12.46  4.47   4.53   2.18    0.50
       150 um from its centre moved (16 gates)
=====  ================================================  ======  =====  =====  =====  ======  =====

Figures in mW. SRAMs draw 2.18 mW and clock gates 0.18 (run 0) or 0.23 mW
(runs 1 to 6) in every run.

Run 0 is the 1.1 RTL on the new layout. It lands within 0.13 mW of the 1.1
release (32.31 mW), so the new placement alone changes little. It failed our
clock check after routing (skew 0.638 ns, from the SRAM clock pins at
1.494 ns to the latest register at 2.132 ns), because the routed tree took
the SRAM pins 0.29 ns further ahead of the registers than the estimate after
the tree. The 1.2 settings give the SRAM clock 0.3 ns of margin to the skew
limit in place of 0.2 ns.

Run 1 is the clock-gated RTL at commit 9577235. Flip-flops fall by 3.8 mW
and the clock network by 2.2 mW, because the stopped banks stop their leaf
drivers too. The total of 26.29 mW meets the goal of 26.5 mW with 0.21 mW to
spare. Its clock check passed after routing (skew 0.439 ns, registers 1.528
to 1.739 ns). Its groups by unit and bank are in the power report of
sts_che_lp.

Run 2 tried two changes at once: placement without its own timing repair
(about 4,000 ``rebuffer`` cells in run 1, 2.1 mW of repair buffers), and the
tree builder's sink slew bound, to size leaf drivers from the slew that the
clock pins need. Repair buffers fell by 0.26 mW, but the clock network rose by
0.84 mW and other buffers by 0.36 mW. The tree of run 1 is built mostly of
inverters (800 of size 4), that of run 2 of buffers (459 of size 8). Run 3
took the sink slew bound out again and gave the same figures to the last
digit, so the placement change alone turned the tree to buffers. Both changes
were dropped, and run 1's flow stands.

Runs 4 to 6 were made on the same machine from run 1's repaired placement,
with the tree and all later stages new. Run 4 answers the question of leaf
sizing. The tree builder sizes each leaf driver by its load, for a slew that
it takes from the libraries' pace (83.6 ps at the registers at the slow
corner in run 1), while the command's clock check allows 150 ps at the
typical corner. With the aim raised to 150 ps at the slow corner, the clock
network fell by 0.08 mW and the flops by 0.04 mW, but clock insertion rose
from 1.74 to 2.27 ns at the slow corner. That is 0.12 mW for 0.53 ns more
insertion in each of the chip's four copies, so run 1's aim stands.

Runs 5 and 6 test where the clock gates stand. In run 1, 72 of 77 gates
stand within the radius of the bank that they clock (``make
lp-clock-gates``, median 31.8 um from the bank's centre), and the register
read data gate stands 195 um from its 32 flops. Before the tree is built,
though, the placer leaves many gates by their enable logic, and the tree
builder moves them. Moving every gate to its bank's centre first (run 5)
shortened the gated branches, but the trunk to the gates grew and the clock
network rose by 0.28 mW, to 26.62 mW, over the goal. Moving only the 16 gates
that stood outside their banks (run 6) still cost 0.19 mW in the clock
network and raised the skew after routing to 0.505 ns. Both were dropped, and
the gates stand where the tree builder puts them.

The command's power check of run 1 (``build/signoff/lp_power_1``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 168 s
         note: activity comes from a run without cell delays, so glitch power is left out
         note: activity is counted from 0 to 323917 ns of the run's 323917
   figures: power_mw=26.286

Run 1's routed layout is drawn in ``sts_che_lp_final.png`` in this folder.

Not run on these layouts: the rest of the sign-off (timing with OCV at both
corners, DRC, LVS, IR drop, equivalence of the netlist), the row of four
copies, and the gate-level scan shift. Run 1's flow is the one that ``make
lp-layout`` builds, and its layout, rebuilt on a later machine, gave the same
power and timing figures in the full sign-off run of release 1.2.
