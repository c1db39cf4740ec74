Release 1.2 of sts_che
======================

Release 1.2 is the function of release 1.1 at lower power. Its idle
register banks sit behind clock gates, and the macro is laid out again from
scratch on the 1.0 outline, pins and power grid, so that the chip takes it
in the place of a 1.0 or 1.1 copy. Every port, register, ID and frame is as
in 1.1, bit for bit and cycle for cycle. The level names are ``sts_che_lp``
for the macro and ``sts_che_row_lp`` for the row of four; the top module is
still ``sts_che``.

Change
------

The RTL is the 1.1 sources with the patch set ``lp/rtl.patch``, which
``make lp-sources`` applies to a copy in ``build/lp_src``. It adds 22 clock
gates (``che_clock_gate``) to the 55 of 1.1, over 894 flops, and ten flops
that register the SRAM read strobes that open the read registers' gates.
Where 1.1 loaded a bank on a condition, that condition now opens the gate
and the feedback mux is gone. The specification (section Clock gating)
lists every gate, its enable and why its bank holds exactly when the gate is
closed. The locked 1.1 testbench, model and vectors run unchanged on it.

Power
-----

The sign-off command's power check, typical corner, the testbench's run
``test=workload`` over its whole 323,917 ns, with activity from a run
without cell delays (power reports of ``sts_che_eco1`` and ``sts_che_lp``
in runs/):

=========================== ========== ==========
Group                       1.1 (mW)   1.2 (mW)
=========================== ========== ==========
flip-flops                  16.29      12.44
clock network               6.66       4.28
combinational               4.51       4.53
repair buffers              2.03       2.14
other buffers and inverters 0.45       0.49
SRAMs                       2.18       2.18
clock gates                 0.19       0.23
total                       32.31      26.29
=========================== ========== ==========

The goal is 26.5 mW or less. By unit, the flops of the SRAM wrappers fall
from 1.25 to 0.15 mW (segment) and from 0.80 to 0.45 mW (combined), those
of ``u_bist`` from 1.26 to 0.10 mW, ``u_control`` from 0.53 to 0.14 mW,
``u_readout`` from 0.56 to 0.33 mW and ``u_registers`` from 0.46 to 0.08
mW. The clock network, which the reports keep at the top level, falls by
2.38 mW, because a stopped bank also stops the leaf drivers below its gate.

The row of four 1.2 copies draws 105.15 mW in its sign-off run, against
129.23 mW for the row of 1.1. The command counts each of the four positions
at its copy's own figure, 26.29 mW, so the positions do not differ.

The gated banks
~~~~~~~~~~~~~~~

Flop power of each gated bank, 1.1 against 1.2, from the bank lists that
``flow/power_report.py --banks`` writes from the instance reports of the
two power checks (1.1: 32.31 mW, rebuilt on the present machine; 1.2: the
sign-off run). Duty is the share of ``clk`` cycles in
which the bank's clock pins see an edge on the workload. The clock network
below the gates is counted in its own group above, not here.

===================================== ===== ======== ======== ===== =======
Gate (copies)                         Flops 1.1 (mW) 1.2 (mW) Duty  Saving
===================================== ===== ======== ======== ===== =======
``u_segment_mem[m].u_read_gate`` (4)  256   1.250    0.126    0.038 1.124
``u_bist.u_port_gate``                151   0.811    0.000    0.000 0.811
``u_control.u_packet_gate``           72    0.382    0.000    0.000 0.382
``u_bist.u_rdata_gate``               64    0.349    0.004    0.000 0.345
``u_combined_mem[m].u_b_read_gate``   64    0.319    0.038    0.005 0.281
(2)
``u_readout.g_slot[s].u_gate`` (2)    46    0.243    0.000    0.000 0.243
``u_registers.g_count[f].u_gate`` (4) 32    0.171    0.000    0.000 0.171
``u_dump.u_pair_gate``                48    0.326    0.212    0.309 0.114
``u_combined_mem[m].u_a_read_gate``   64    0.484    0.395    0.451 0.089
(2)
``u_registers.u_latency_gate``        16    0.086    0.001    0.005 0.085
``u_registers.u_held_gate``           41    0.068    0.000    0.001 0.068
``u_registers.u_rdata_gate``          32    0.053    0.000    0.001 0.053
``u_tracking.u_segment_gate``         8     0.038    0.000    0.005 0.038
total                                 894   4.580    0.776          3.804
===================================== ===== ======== ======== ===== =======

The combined SRAM's port A read registers save least, because port A reads
in 45% of cycles, as the plan expected. The enables are in the
specification's gate table.

Layout
------

``make lp-layout`` runs every stage of the 1.0 flow on the 1.2 RTL, with
the settings of ``flow/settings_lp.mk`` over the common ones. The only
change is a margin of 0.3 ns in place of 0.2 ns between the early SRAM
clock and the skew limit: the first 1.2 tree took the SRAM pins 0.29 ns
further ahead of the registers after routing than its estimate, and our
clock check failed at a skew of 0.638 ns (run record Power runs of the 1.2
layout, run 0). Seven recorded power runs (0 to 6) decided the flow. Leaf drivers
sized for the command's 150 ps clock slew in place of the tree builder's
own aim saved 0.12 mW but added 0.53 ns of insertion, and moving clock
gates into their banks before the tree cost 0.26 to 0.33 mW, so the tree
builder places the gates and sizes the leaves. ``make lp-clock-gates``
reports where each gate stands: 72 of 77 within the radius of the bank
that they clock, the register read data gate 195 um from its 32 flops.

========================================= ================== ==================
Figure                                    Release 1.1        Release 1.2
========================================= ================== ==================
cells after synthesis                     27,910             27,431
cell area without fill                    645,834 um2        641,418 um2
setup WNS, worst mode and corner          +0.737 ns          +0.436 ns
hold WNS, fast corner                     +0.044 ns          +0.058 ns
``clk`` insertion, slow, after routing    1.816 to 2.218 ns  1.301 to 1.739 ns
``clk`` skew, slow, every sink            0.402 ns           0.439 ns
SRAM clock lead over the latest register  0.34 to 0.42 ns    0.11 to 0.44 ns
mean ``clk`` arrival, slow, typical, fast 2.074, 1.324,      1.582, 1.061,
                                          0.892 ns           0.762 ns
clock pin slew, typical (command)         \-                 73.5 ps
IR drop, VDD                              0.07%              0.09%
segment update                            109 cycles         109 cycles
========================================= ================== ==================

The worst setup path of 1.2 runs from the combined SRAM's port A read
register to a tracking product sum, +0.436 ns at the slow corner. The clock
gating checks are part of the command's slack check in both modes at both
corners. Scan chains are stitched again by location, eight as in 1.0, and
the gate-level scan shift passes through every chain (``make
lp-scan-shift``).

Hand-off set
------------

``make lp-handoff`` writes the set to ``build/handoff_lp/`` with the file
names of 1.0. Checksums from the release run (the same as in the
development runs at ``1278a90``):

.. code-block:: text

   43044336f13c3fd14a096db089e9c9733b15c376d1ca2eba04b32eb631edacb2  sts_che.gds
   7fd61c11b3892f475c0151f9f051d28e82064b8dbd673ec158fe59d9092d2db6  sts_che.lef
   c2e1c7f8c005e0a65c7c5de2d19b56f31575d52d65df3316a4d7ce6e31deffa4  sts_che.v
   164a5e9b9dc8ae0ecc0fd68a4726836d8e82f629851c6ac0e339112a360913a8  sts_che_fast_1p32V_m40C.lib
   d1fa7abf43400afcde89305833fee2a9485e28c60643ea931ae313c35db5558b  sts_che_fast_1p32V_m40C.spef
   df2e0791cd4011ce2c9ffee1cbc71db8c413363e1ef61a9b51fd4965e6f73be1  sts_che_func_fast_1p32V_m40C.sdc
   6b9c8e340aade67f51b2b236baefe14b75c1a07003d3a4eada809b0d66a0daf0  sts_che_func_slow_1p08V_125C.sdc
   d7d7a49dac8db2185266449ea7809be02639ca9c005a4e9eff03bdc1632b75c4  sts_che_func_typ_1p20V_25C.sdc
   b7fb1d05e6afcfe6a996b648df123282628600f7cb89c4286999f691c02c46cf  sts_che_shift_fast_1p32V_m40C.sdc
   1b3fc177b94189d4ebebef8b3114eb69c4944b7bbb40ecc5206c811f6b13870c  sts_che_shift_slow_1p08V_125C.sdc
   c62eef0c69bce17b7fc596261b9883e13b2e9055ac9dd3e521dcc20627ca3481  sts_che_shift_typ_1p20V_25C.sdc
   55fe3a7eeca5bd34826dba579fd0ce7df0358fcb2b846e64639f437030ffb950  sts_che_slow_1p08V_125C.lib
   95c884d0bbdf5d63b87eae12f98209b7aa4708a6d712191b81e143ae95c8a2cf  sts_che_slow_1p08V_125C.spef
   12e3274dd12a6c9f3f75fdf26c4b260eb00ad5bf3a8c46a3ec6d7e9982baf3cc  sts_che_typ_1p20V_25C.lib
   463f2b8f8dac8ea614707e658fd96f57af72588ac1cd44304a217228bfd4dcdf  sts_che_typ_1p20V_25C.spef

``make lp-compare-lef`` finds the 1.2 LEF equal to the 1.0 LEF in size and
in its 398 pins. The antenna figures of 384 pins differ, because the wires
behind them are new. ``make lp-check-lef`` holds the LEF to the GDS, and
``make lp-check-handoff`` finds the hand-off constraints within 0.1 ps of
the layout's own timing on every clock and port group in both modes at the
three corners.

What was run
------------

The release run is one ``make signoff`` in a fresh clone of ``7c4980d``
with an empty build folder (60 of 60 steps passed), then the ``--release``
run of every level (run record Release 1.2). Its DEF, GDS, hand-off sets,
figures and verdicts equal those of the earlier release run at
``8101f56``. Its 1.2 DEF, GDS and hand-off set equal those of the
development runs at ``1278a90`` byte for byte, and so do all of the figures
above but the mutant count, which the extra bench raised to 30 of 30 and 19
of 20.

========================================= ===================================
Level or check                            Result
========================================= ===================================
``sts_che_lp``, full run                  SIGNOFF PASS, 32 checks (frozen,
                                          goals with the power goal, faults
                                          6 of 6, record)
``sts_che_lp``, ``--release``             SIGNOFF PASS, 32 checks
``sts_che_row_lp``, full run              SIGNOFF OPEN on two checks, only
                                          on ``tool:`` rows, the 1.0 row's
                                          cause; FAIL with ``--release``
``sts_che_eco1`` and ``sts_che`` (1.1 and SIGNOFF PASS, full and ``--release``
1.0)
their rows                                SIGNOFF OPEN on the same
                                          ``tool:`` rows; FAIL with
                                          ``--release``
own checks of 1.2                         clock (skew 0.439 ns), floorplan
                                          and scan (0 misses), feed points,
                                          equivalence with the 1.2 RTL
                                          (proved), four-state reset, scan
                                          shift (8 chains), the locked bench
                                          (12 runs, segment update 109
                                          cycles), extra bench on the routed
                                          netlist, clock insertion at three
                                          corners, hand-off constraints (0.1
                                          ps), LEF against GDS, LEF against
                                          1.0, row check (18.4 ps at most), strip
                                          DRC (0 in 7 strips)
1.2 RTL against 1.1 RTL                   not proved: the intended
                                          difference at the SRAMs' BIST pins
                                          while BIST is off
========================================= ===================================

Not run: a DRC of the whole merged row outside the strips, metal density at
any level (fill is the chip's), and a flat timing run of the row's port
paths from the copies' netlists. Power rests on activity from a run without
cell delays, so glitch power is left out, and the row's power is the
command's sum of four copies at the macro's own workload figure, 26.29 mW
each, not a figure from the row's own run. The IR drop rests on the assumed
TopMetal2 feed and the hand-off SPEF on nominal extraction rules at every
corner.
