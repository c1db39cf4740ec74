Views shared with sign-off
==========================

The first placement of the RTL used the kit's own technology and cell LEF
files from ``libs.ref``. The early sign-off check could not read the
repaired DEF, because sign-off reads the flow platform's copies of those
views, and the two name the generated TopMetal1 via rule differently:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The platform's technology LEF calls the same rule ``viagen56`` with other
enclosures, and gives TopMetal1 a pitch of 2.28 um where the kit's file has
3.28 um. We now take the technology LEF, the cell LEF and the cell Liberty
files from the flow platform, as sign-off does, and the early check reads
the DEF.

================================= ================ ================
Figure                            Kit's views      Platform views
================================= ================ ================
DEF read by the early check       no               yes
WNS after repair                  +0.597 ns        +0.094 ns
================================= ================ ================

The change of WNS does not come from the views, whose cell timing is the
same. With the new views the placement put the SRAM read registers far from
their SRAMs, which the record SRAM read registers at the DOUT pins
follows up.
