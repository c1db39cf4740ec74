Release 1.2 of sts_che
======================

Release 1.2 is the function of release 1.1 at lower power. Its idle
register banks sit behind clock gates, and the macro is laid out again from
scratch on the 1.0 outline, pins and power grid, so that the chip takes it
in the place of a 1.0 or 1.1 copy. Every port, register and ID is as in
1.1, and without BIST every frame is as in 1.1, bit for bit and cycle for
cycle. After ``bist_en`` has risen, the readout of 1.2 keeps frames whole
and reports a lost result that 1.1 could drop (section Readout repair).
The level names are ``sts_che_lp``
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

Readout repair
--------------

The readout of 1.0 and 1.1, and of the first 1.2 hand-off, let a word that
BIST left on offer end the next frame. The repair is the patch
``repair/readout.patch``, applied after the clock gating patches. At the
ports it changes only what follows a rise of ``bist_en``:

- The word on offer when BIST starts, the aborted word after it, and a
  held last word end no later frame. The frames that follow BIST leave
  whole (1 + LAGS + N words, ``readout_last`` on the last only) and in the
  order their packets finished, and a packet never writes the slot being
  read. Before the repair, taking such a word ended the frame that had
  started behind it, so two frames could merge into one and a later packet
  could overwrite the slot still streaming.
- A result lost before BIST sets bit 6 of the next header that reaches the
  port. Before the repair, a frame that BIST discarded after its start but
  before its header was offered took the bit with it.

With BIST idle the repaired and the unrepaired readout are proved equal at
every port (``make readout-proof``). Four runs of our own check the repair
(verification plan, section Readout after BIST), and each fails on the RTL
without it. ``ID`` still reads 0x43484502, so software and the chip tell
the repaired hand-off set from the first 1.2 set only by its checksums.

The repair is a functional ECO on the routed first 1.2 layout, made by the
rules of the 1.1 ECO (run record Readout repair of release 1.2). ``make
lp-start-layout`` builds that layout again from the unrepaired sources, and
its DEF and GDS must equal ``repair/release_1.2.sha256``. The ECO adds 55
cells, the two flops among them, removes 22 dead ones and routes 110 nets
again, with no router violation. Every other cell and the clock tree stay in place.

Power
-----

The sign-off command's power check, typical corner, the testbench's run
``test=workload`` over its whole 323,917 ns, with activity from a run
without cell delays (power reports of ``sts_che_eco1`` and ``sts_che_lp``
in runs/):

=========================== ========== ==========
Group                       1.1 (mW)   1.2 (mW)
=========================== ========== ==========
flip-flops                  16.29      12.46
clock network               6.66       4.28
combinational               4.51       4.53
repair buffers              2.03       2.14
other buffers and inverters 0.45       0.49
SRAMs                       2.18       2.18
clock gates                 0.19       0.23
total                       32.31      26.30
=========================== ========== ==========

The goal is 26.5 mW or less. By unit, the flops of the SRAM wrappers fall
from 1.25 to 0.15 mW (segment) and from 0.80 to 0.45 mW (combined), those
of ``u_bist`` from 1.26 to 0.10 mW, ``u_control`` from 0.53 to 0.14 mW,
``u_readout`` from 0.56 to 0.34 mW and ``u_registers`` from 0.46 to 0.08
mW. The clock network, which the reports keep at the top level, falls by
2.38 mW, because a stopped bank also stops the leaf drivers below its gate.

The row of four 1.2 copies draws 105.20 mW in its sign-off run, against
129.23 mW for the row of 1.1. The command counts each of the four positions
at its copy's own figure, 26.30 mW, so the positions do not differ. The
readout repair added 0.01 mW to the 26.29 mW of the first 1.2 layout.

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

``make lp-start-layout`` runs every stage of the 1.0 flow on the 1.2 RTL
without the readout repair, with the settings of ``flow/settings_lp.mk``
over the common ones, and ``make lp-layout`` makes the repair on it. The only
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
cells after synthesis                     27,910             27,464
cell area without fill                    645,834 um2        641,810 um2
setup WNS, worst mode and corner          +0.737 ns          +0.435 ns
hold WNS, fast corner                     +0.044 ns          +0.058 ns
``clk`` insertion, slow, after routing    1.816 to 2.218 ns  1.396 to 1.782 ns
``clk`` skew, slow, every sink            0.402 ns           0.386 ns
SRAM clock lead over the latest register  0.34 to 0.42 ns    0.32 to 0.39 ns
mean ``clk`` arrival, slow, typical, fast 2.074, 1.324,      1.582, 1.061,
                                          0.892 ns           0.762 ns
clock pin slew, typical (command)         \-                 73.5 ps
IR drop, VDD                              0.07%              0.09%
segment update                            109 cycles         109 cycles
========================================= ================== ==================

The worst setup path of 1.2 runs from the combined SRAM's port A read
register to a tracking product sum, +0.435 ns at the slow corner. The clock
gating checks are part of the command's slack check in both modes at both
corners. Scan chains are stitched again by location, eight as in 1.0, and
the gate-level scan shift passes through every chain (``make
lp-scan-shift``).

Hand-off set
------------

``make lp-handoff`` writes the set to ``build/handoff_lp/`` with the file
names of 1.0. Checksums of the repaired set, from the sign-off run of the
readout repair (run record Readout repair of release 1.2). They replace
those of the first 1.2 set, whose GDS is the start of the ECO:

.. code-block:: text

   7e600a95ddfd807948351832eec2ce4fba6e96257f15db7857792cef1792fc36  sts_che.gds
   ea130fe2b01a9fee6cb25644a70917bf9854d00ccf243945f5d44bf00dd9dfff  sts_che.lef
   5a740911babfb3b37a820e47deb8c0856168cc3ca8954d35e0c70820042652fc  sts_che.v
   a5a54e271d01d8b54a3164b53b828b2c11d4dbf27cc578dcf1da34b4f8b736c3  sts_che_fast_1p32V_m40C.lib
   3170bee53eb196cbb9a4cd1f84a1666fc849998ae448294c2625d5985ae40c08  sts_che_fast_1p32V_m40C.spef
   0ca8bfcc7d8718d6562e9bb4644a1cb4a87e6029cd53f757830eec8471d40f54  sts_che_func_fast_1p32V_m40C.sdc
   369d9d57480d98a466346934485621eb6b9b20467e568682b7c3ff4e53f19b50  sts_che_func_slow_1p08V_125C.sdc
   59a992abd1ff9d964b8fd4d36ac3dd4cecc72fb450a73d6f848ffadb43e42733  sts_che_func_typ_1p20V_25C.sdc
   2b4bc3323a08e63790877c659e12694fc95ea17cef0b748108e9705eb9b0db0a  sts_che_shift_fast_1p32V_m40C.sdc
   569dcd2bd3cf938b12fb8ec55ec8bf2fa8b452024e4194062b0393f6457a673a  sts_che_shift_slow_1p08V_125C.sdc
   7f3e0fe7f27c3c02c2effdf176a9469a92b3dfa1450d0ef62b66954038ef7a6d  sts_che_shift_typ_1p20V_25C.sdc
   21abb61faf9757050be9182d82acc5b03507cf1d2591aeb306196bb68fc177fe  sts_che_slow_1p08V_125C.lib
   9646182ec252bc743117029707a67edb199b69dafecc0018fdcf51df9984c90e  sts_che_slow_1p08V_125C.spef
   4d3ee2d6011f38f0412fda06b1f6da5a6acf23a3d400cc80970b4e92bd1c2dfe  sts_che_typ_1p20V_25C.lib
   f6da4e09639ad887702de3d2d1e4ecd0898c6409d48c2a5476f4a1c013040e42  sts_che_typ_1p20V_25C.spef

``make lp-compare-lef`` finds the 1.2 LEF equal to the 1.0 LEF in size and
in its 398 pins. The antenna figures of 384 pins differ, because the wires
behind them are new. ``make lp-check-lef`` holds the LEF to the GDS, and
``make lp-check-handoff`` finds the hand-off constraints within 0.1 ps of
the layout's own timing on every clock and port group in both modes at the
three corners.

What was run
------------

The repaired level was built and signed off in a fresh clone of
``bb2c112`` with an empty build folder: ``make layout views handoff`` for
the 1.0 layout and LEF that the 1.2 checks compare against, then the steps
of release 1.2 in ``make signoff``, then the ``--release`` runs of both 1.2
levels (run record Readout repair of release 1.2). The 1.0 macro and row
were signed off again in the same session with the same verdicts and
figures as in the release run of ``7c4980d``. Release 1.1 was not signed
off again. Its ECO, rebuilt with the present scripts, gives the released
1.1 GDS byte for byte.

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
own checks of 1.2                         the first layout equal to its
                                          checksums, clock after the tree and
                                          after the ECO (skew 0.386 ns),
                                          floorplan and scan (0 misses), feed
                                          points, equivalence of the routed
                                          netlist with the repaired RTL
                                          (proved), four-state reset, scan
                                          shift (8 chains), the locked bench
                                          (12 runs, segment update 109
                                          cycles), extra bench and readout
                                          runs on the routed netlist, readout
                                          runs failing on the unrepaired RTL,
                                          readout proof with BIST idle, clock
                                          insertion at three corners,
                                          hand-off constraints (0.1 ps), LEF
                                          against GDS, LEF against 1.0, row
                                          check (18.4 ps at most), strip DRC
                                          (0 in 7 strips)
1.2 RTL against 1.1 RTL                   not proved: the intended
                                          difference at the SRAMs' BIST pins
                                          while BIST is off, and the readout
                                          after BIST
========================================= ===================================

Not run: a DRC of the whole merged row outside the strips, metal density at
any level (fill is the chip's), and a flat timing run of the row's port
paths from the copies' netlists. Power rests on activity from a run without
cell delays, so glitch power is left out, and the row's power is the
command's sum of four copies at the macro's own workload figure, 26.30 mW
each, not a figure from the row's own run. The IR drop rests on the assumed
TopMetal2 feed and the hand-off SPEF on nominal extraction rules at every
corner.
