First synthesis and the outline
===============================

The first synthesis of the RTL at ``LAGS`` = 64 gives 27,630 cells, of
which 5,715 are flops, against the plan's estimate of about 32,000 cells and
5,500 flops. That is 14% under the estimate, close enough that ``LAGS``
stays at 64. The synthesis estimate of the layout meets the 8.012 ns clock
with 0.17 ns to spare at the slow corner.

Cells by unit
-------------

Cells with a made-up name count with the unit of the first register, macro
or port that their output reaches, so shared logic counts once.

======================= ====== ===== ===== ====== ====== ==========
Unit                    Cells  Flops Clock  Logic Macros Area (um2)
                                     gates
======================= ====== ===== ===== ====== ====== ==========
u_tracking              13,022 1,131    19 11,872      0    173,168
u_correlator             8,142 1,593    16  6,533      0    141,002
u_dump                   2,908 1,584     8  1,316      0     91,731
u_readout                  898   275     5    618      0     19,169
u_bist                     701   252     0    449      0     16,669
u_registers                670   195     6    469      0     13,953
u_control                  435   101     0    334      0      7,807
u_input                    370   192     0    178      0     11,133
u_passthrough                4     4     0      0      0        196
u_clk_reset_sync             2     2     0      0      0         98
u_reg_clk_reset_sync         2     2     0      0      0         98
u_segment_mem[0] to [3]    281   256     0     21      4    613,101
u_combined_mem[0], [1]     187   128     0     57      2    199,270
sts_che (top)                8     0     0      8      0         58
total                   27,630 5,715    54 21,855      6  1,287,454
======================= ====== ===== ===== ====== ====== ==========

Tracking is the largest unit, at 47% of the cells, and the correlator and
the dump bank follow. The flop counts of the correlator and the dump bank
(1,593 and 1,584) sit near the plan's 1,536 each, and tracking holds 1,131
flops against the plan's 900.

Outline
-------

The floorplan counts every flop at the area of its scan twin. The cells
take 0.5775 mm2 and the SRAMs 0.7929 mm2, so 54% utilization asks for a
core of 2.543 mm2.

================== ========================
Figure             Value
================== ========================
die                1,445.28 x 1,806.84 um
core               1,425.12 x 1,784.16 um
height / width     1.2519
utilization        53.90%
SRAM column        x = 330.24 (1P), 371.04 (2P) um, top at the core's north edge
channels           71.82 um (19 rows)
south band         472.9 um
strips             320 um beside the 1P SRAMs, 361 um beside the 2P SRAMs
================== ========================

The core is smaller than the plan's 1,470 by 1,835 um because the cells
came out at 0.578 mm2 against the estimated 0.66 mm2. The south band is
473 um high against the plan's 530 um.

Not checked
-----------

The counts come from one flat netlist, so a unit's share of logic that
serves several units is an estimate. Hold cells and clock tree buffers come
later and are not in these figures.
