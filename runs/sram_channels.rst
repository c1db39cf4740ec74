SRAM channels at global route
=============================

The first global route of the clock-tree database left 127 gcell edges
with more wires than tracks, and 142 after repair on the routed wires.
They lay along channels S1 and T, horizontal, from the mouth at the
column's west side to its east end. Every wire into the SRAM pins of a
channel has to enter through one of its two 70 um mouths on Metal3 or
Metal5, because the macros block Metal1 to Metal4 and nothing vertical can
cross them. Placement had also filled the channels with logic that has
nothing to do with the SRAMs:

========= ============ ============================================
Channel   Other cells  Flops of other units
========= ============ ============================================
S1        1,929        tracking 161, dump 83, correlator 70, BIST 33
T         1,733        tracking 95, dump 77, correlator 70, BIST 51
S2        365          dump 24, correlator 24
========= ============ ============================================

Taking less capacity off the layers (Metal2 0.5, Metal3 0.3, and 0.3 on
all layers) moved nothing: 133 and 125 edges still overflowed. So the fix
went to placement. A new stage (channels) caps the cell density of the
three channels for one incremental placement, then lifts the caps and
repairs design rules and setup again. The read registers at the DOUT pins
are fixed and stay where the floorplan put them.

This is the congestion report of global routing with a cap of 15%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ---------------------------------------------------------------------------------------
   Metal2          161758         62013           38.34%             0 /  9 / 193
   Metal3          279019         99194           35.55%             9 /  0 / 2647
   Metal4          461549        134972           29.24%             0 /  3 / 54
   Metal5          589993        101032           17.12%             3 /  0 / 490
   ---------------------------------------------------------------------------------------
   Total          1492319        397211           26.62%            12 / 12 / 3384

The total counts demand over the capacity left after the layer
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). That part is
held back for pin access, so the figure that decides is the count of
edges with more wires than tracks, which is 0.

=================================== ========== ========== ========== ==========
Figure                              No cap     Cap 25%    Cap 15%    Cap 10%
=================================== ========== ========== ========== ==========
Edges over their tracks, after      142        8          0          0
repair on the global routes
Tracks over the adjusted capacity   6,701      5,477      3,384      3,003
Tightest gcell, share of what the   145%       132%       124%       126%
router fills with ease
WNS after global route (ns)         +0.951     +0.614     +0.874     +0.612
=================================== ========== ========== ========== ==========

We keep 15%. The tightest spot moved to the west mouth of channel T,
(374, 662) um. The detailed route of that database ended with no
violation, so the layout runs start detailed routing only from a global
route with no edge over its tracks.

Not checked
-----------

The cap is a placement setting, applied after the repair stage because
the placement stage itself is left as it is. Putting the caps into the
first global placement would spare one placement, and has not been
tried.
