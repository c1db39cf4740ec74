First synthesis and the outline
===============================

The first synthesis of the RTL at ``LAGS`` = 64 gave 27,630 cells, of
which 5,715 were flops, against the plan's estimate of about 32,000 cells
and 5,500 flops. That is 14% under the estimate, close enough that
``LAGS`` stays at 64. The synthesis estimate of the layout met the
8.012 ns clock with 0.17 ns to spare at the slow corner.

The RTL has changed since, among other things in the register port, which
now holds the host's bus in ``reg_clk`` flops before it crosses. The
synthesis of the current RTL gives 27,944 cells, of which 5,784 are flops,
still 13% under the estimate, and its estimate of the layout meets the
clock with 0.16 ns to spare. The tables give the current figures, with
those of the first synthesis beside them.

Cells by unit
-------------

Cells with a made-up name count with the unit of the first register, macro
or port that their output reaches, so shared logic counts once. The last
column is the cell count of the first synthesis.

======================= ====== ===== ===== ====== ====== ========== ======
Unit                    Cells  Flops Clock  Logic Macros Area (um2) First
                                     gates                          cells
======================= ====== ===== ===== ====== ====== ========== ======
u_tracking              13,046 1,131    19 11,896      0    172,936 13,022
u_correlator             8,136 1,593    16  6,527      0    141,091  8,142
u_dump                   2,926 1,584     8  1,334      0     91,879  2,908
u_readout                  927   275     5    647      0     19,347    898
u_registers                848   283     7    558      0     18,966    670
u_bist                     769   233     0    536      0     16,731    701
u_control                  437   101     0    336      0      7,918    435
u_input                    371   192     0    179      0     11,119    370
u_passthrough                4     4     0      0      0        196      4
u_clk_reset_sync             2     2     0      0      0         98      2
u_reg_clk_reset_sync         2     2     0      0      0         98      2
u_segment_mem[0] to [3]    280   256     0     20      4    613,101    281
u_combined_mem[0], [1]     188   128     0     58      2    199,274    187
sts_che (top)                8     0     0      8      0         58      8
total                   27,944 5,784    55 22,099      6  1,292,812 27,630
======================= ====== ===== ===== ====== ====== ========== ======

Tracking is the largest unit, at 47% of the cells, and the correlator and
the dump bank follow. The flop counts of the correlator and the dump bank
(1,593 and 1,584) sit near the plan's 1,536 each, and tracking holds 1,131
flops against the plan's 900. The register file has grown most since the
first synthesis, from 670 cells and 195 flops to 848 and 283. Most of the
new flops are the two copies of the host's bus, 41 on ``reg_clk`` and 41
on ``clk``.

Outline
-------

The floorplan counts every flop at the area of its scan twin and sizes the
core for 54% utilization of cells and SRAMs, so the outline follows the
cell area of each synthesis. It has grown by 3.36 by 3.78 um since the
first synthesis.

================== ========================== ==========================
Figure             First synthesis            Current
================== ========================== ==========================
cells, SRAMs       0.5775 mm2, 0.7929 mm2     0.5838 mm2, 0.7929 mm2
core area          2.543 mm2                  2.554 mm2
die                1,445.28 x 1,806.84 um     1,448.64 x 1,810.62 um
core               1,425.12 x 1,784.16 um     1,428.48 x 1,787.94 um
height / width     1.2519                     1.2516
utilization        53.90%                     53.91%
SRAM column x      330.24 (1P), 371.04 (2P)   332.16 (1P), 372.96 (2P)
                   um                         um
channels           71.82 um (19 rows)         71.82 um (19 rows)
south band         472.9 um                   476.7 um
strips             320 um (1P), 361 um (2P)   322 um (1P), 363 um (2P)
================== ========================== ==========================

The SRAM column stands with its top at the core's north edge, and a strip
is the width beside the 1P or the 2P SRAMs. The core is smaller than the
plan's 1,470 by 1,835 um because the cells came out at 0.584 mm2 against
the estimated 0.66 mm2. The south band is 477 um high against the plan's
530 um.

Not checked
-----------

The counts come from one flat netlist, so a unit's share of logic that
serves several units is an estimate. Hold cells and clock tree buffers come
later and are not in these figures.
