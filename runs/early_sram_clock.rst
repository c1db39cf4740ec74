Early SRAM clock
================

The clock tree stage builds the register tree with the SRAM clock pins
left off, then hangs each channel's SRAM clock pins on one buffer that
taps a trunk net above the registers of that channel. The tap is chosen
by timing each trunk net in turn, from the leaf up to the port, so that
the SRAMs come in as early as the 0.6 ns skew limit allows less a margin
for routing. Our own check (flow/check_clock.py) then measures insertion
and skew over every ``clk`` sink, SRAM clock pins included, on the tree's
placement and again on the extracted routes.

First taps
----------

The first version put the tap buffer beside the SRAM clock pins. The
trunk net then carried a wire of up to 500 um to the channel, which made
the registers on that net 0.31 ns later, and routing spread them further:

========================================== ============ ============
Figure (slow corner, late arrival)         After tree   After route
========================================== ============ ============
Latest register before the taps            2.138 ns
Latest register after the taps             2.448 ns     2.449 ns
SRAM clock pins                            1.71 to      1.64 to
                                           1.73 ns      1.71 ns
Skew over all sinks                                     0.814 ns
========================================== ============ ============

The check failed on the routed layout:

.. code-block:: text

   check_clock: FAIL clk skew 0.814 ns is over 0.6 ns from u_segment_mem[0].u_sram/A_CLK
   to u_tracking.u_integrity.state[1]$_DFFE_PP0P_/CLK

The tap buffer now stands beside the driver of the net that it taps, so
the trunk takes one more input and the buffer drives the long wire. Each
candidate is judged with the latest register as it stands with that tap
in place.

Margin for routing
------------------

The arrivals that the tree stage sees are estimates, and routing moved
them by up to 0.1 ns in either direction. With the port buffers kept
(record Layout sign-off, first routed layout) the placement changed, and
the margin was set again on that placement:

================================== ========== ========== ==========
SRAM_CLOCK_MARGIN                  0.10 (1)   0.15       0.20
================================== ========== ========== ==========
SRAM lead on the latest register,  0.40 to    0.38 to    0.28 to
tree stage                         0.50 ns    0.45 ns    0.35 ns
Skew after the tree, our check     \-         0.597 ns   0.457 ns
Skew after routing, our check      0.585 ns   0.534 ns   0.418 ns
Largest insertion after routing    2.114 ns   2.339 ns   2.354 ns
================================== ========== ========== ==========

(1) On the placement before the port buffers were kept.

We keep 0.20, which passes both checks with room. The SRAM clock pins
then lead the latest register by 0.34 to 0.42 ns after routing, against
the 0.7 ns of the first plan (design review, case R3). Hold into the SRAM inputs
that this lead does not cover is repaired with a hold margin of 0.1 ns at
the slow corner.

Estimate before routing
-----------------------

On the tree's placement our check first priced clock wire with the
platform's clock wire values, which are near Metal2's resistance. That
read 2.43 to 2.72 ns for the registers of a tree that extracted at 2.12
to 2.34 ns after routing, and failed the 2.7 ns limit on a tree that
passes it. The routed tree lies 17% on Metal2, 15% on Metal3, 37% on
Metal4 and 31% on Metal5. Priced at that mix (1.10e-3 kohm and 1.44e-4 pF
per um), the same placement reads 2.22 to 2.45 ns. The check uses that
mix before routing and the extracted wires after.

Not checked
-----------

Insertion and skew are checked at the slow corner only. The margin of
0.2 ns rests on four placements of one RTL, so a new placement can still
land outside it: the check after routing is what decides.
