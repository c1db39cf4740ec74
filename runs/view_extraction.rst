Extraction rules for the views
==============================

The first views were extracted corner by corner with the kit's own OpenRCX
rule sets for the max, nom and min corners (those of its LibreLane set-up),
at the slow, typical and fast corners. The copy then missed setup by far,
even at the typical corner, and its clock tree read far longer than the
layout stage had measured:

============================== ================ ================
Slow corner view session       Kit's max rules  Flow's rules
============================== ================ ================
Total net capacitance          1,339 pF         450 pF
WNS                            -8.066 ns        +0.891 ns
Hold                           -0.256 ns        +0.116 ns
Clock insertion, latest        4.028 ns         2.393 ns
============================== ================ ================

At the typical corner the kit's nom rules gave a WNS of -1.203 ns. The kit's
rules give 2.7 to 3 times the capacitance of the flow platform's rules, with
which the layout was placed, repaired and routed, and which sign-off takes
for this kit. The views are therefore extracted with the flow's rules at
every corner.

The flow's rules are one set, so the three SPEF files of the hand-off hold
the same parasitics, and the views leave out the spread of RC between
corners. That stays open until the flow has rules for the corners.
