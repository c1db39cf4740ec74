SRAM read registers at the DOUT pins
====================================

With the platform views the worst path after repair was an SRAM read. The
1P SRAM gives its data 6.75 ns after the clock at the slow corner, and the
read register of ``u_segment_mem[2]`` bit 33 had been placed in channel S1,
about 450 um from its pin in channel S2, behind four inverters of repair:

.. code-block:: text

   6.751    6.751 ^ u_segment_mem[2].u_sram/A_DOUT[33] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.146    6.897 ^ rebuffer12628/X (sg13g2_buf_1)
   ...
   0.025    7.334 ^ u_segment_mem[2].read_data[33]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                     0.094   slack (MET)

The placer pulls each read register towards the logic that reads it, while
the plan keeps it in the channel right at its pin. The floorplan now finds
the flops whose D pin a DOUT pin drives, places them in the channel rows
next to the macro's pin edge in the order of their pins, and fixes them
(384 flops, two rows per macro). The scan swap keeps their places.

=================================== ========= =========
Figure, RTL at the time of the run  Before    After
=================================== ========= =========
WNS after repair, earlier RTL       +0.094 ns +0.567 ns
WNS after repair, current RTL       +0.381 ns +0.462 ns
WNS after global placement, current +0.368 ns -0.684 ns
=================================== ========= =========

After the change the SRAM read paths lie at 0.56 ns and the worst path is
a BIST read (below). Global placement alone times worse, with
``readout_ready`` into the readout's prefetch entries at -0.68 ns, and
repair mends that.

Paths for the RTL
-----------------

The worst setup paths after repair on the current RTL, with the SRAM views
of the record 1P SRAM view, are these:

========== =========================================== ===============================
Slack (ns) Start                                       End
========== =========================================== ===============================
0.405      u_segment_mem[3].read_data[7]               output bist_rdata[7]
0.587      u_tracking.g_tap[1].u_ii.product_carry[0]   u_tracking.pair_total[86]
0.609      u_bist.source[6]                            output bist_rdata[3]
0.634      u_combined_mem[0].b_read_data[29]           output bist_rdata[29]
0.681      u_segment_mem[1].u_sram (clock to DOUT)     u_segment_mem[1].read_data[11]
0.766      u_tracking.g_tap[1].u_qi.product_carry[0]   u_tracking.pair_total[115]
0.867      u_control.k1[3]                             u_tracking.flip
0.890      u_control.k2[3]                             u_tracking.u_loop.omega[23]
0.965      u_tracking.post_state[0]                    u_tracking.u_cordic.x[17]
========== =========================================== ===============================

``bist_rdata`` is an AND-OR of the SRAM read registers, which stand in the
channels up to 1.3 mm from the south edge, and it has a 4.0 ns output
budget. A register at the port would take that wire out of the budget. The
tracking unit's ``pair_total`` sum after the multipliers is the longest
path of logic.

Not checked
-----------

Clocks are ideal, so the early SRAM clock of the plan is not in these
figures. Hold is not repaired before the clock tree.
