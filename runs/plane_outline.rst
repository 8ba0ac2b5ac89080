Partition at 52 %
=================

The first signed-off partition stood 29 periods of 15.12 um high
(2,403.36 by 438.48 um) and reached 50.5 % once routed, against the
specification's 52 %. Its sign-off also read 0.45 ns less setup slack than
the flow had reported on the same layout. These runs set the height in whole
rows, found where the 0.45 ns went, and made the flow repair against it.

Outline
-------

Only the partition's origin in the top has to lie on the 15.12 um grid, so
``outline.tcl`` now rounds the core to the nearest whole 3.78 um row, with
the growth from synthesis to routing measured on the signed-off partition
(264,099 to 293,537 um², 1.11). That gives 112 core rows, a die of
2,403.36 by 430.92 um (114 rows), and 52.1 % by the estimate. The top keeps
its outline and its partition pitch of 453.60 um, so the channels widen from
15.12 to 22.68 um. The floorplan check now holds the routed utilization to
the nearest row: one row more or less must not come nearer 52 %.

Global routing at the denser outline was judged first. The first routes
overflowed by 6,921 tracks, and the extra iterations cleared them to one
gcell edge one track over its adjusted capacity, with free tracks left. The
tightest area is now south of the third SRAM's column near the partition's
south edge rather than along the SRAM's own edge:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1785.6, 43.2) (1814.4, 72.0) um: 115% of what detailed routing can fill; 5.6% of the die is above 100%.

Detailed routing closed with no violation.

Where the 0.45 ns went
----------------------

The worst path of the signed-off partition (commit c696f32) runs from
``u_window.columns[54]`` through 15 cells of the matcher's first stage to
``u_matcher.g_pixel[1].g_template[29].count[0]``. It was timed again on the
same routed database with four sets of wires, slow libraries throughout:

=========================================================  ==============
Wires                                                      Slack (ns)
=========================================================  ==============
flow's extraction (nominal rules)                          +0.735
flow's extraction, capacitance x 1.12                      +0.225
sign-off's extraction, typical corner                      +0.794
sign-off's extraction, slow corner                         +0.290
=========================================================  ==============

The sign-off extracts the slow corner with 1.12 times the rules'
capacitance (its corners note says so), while the flow used the nominal
values at both corners. The path's weak cells carry most of it: the
``sg13g2_nor3_1`` that drives 62 fF went from 1.213 to 1.325 ns and the
``sg13g2_a21oi_1`` before it from 0.726 to 0.770 ns. Via resistance and the
two extractors differ by less: with the capacitance scaled alike, the flow's
extraction reads 65 ps worse than the sign-off's.

The fix gives the flow the same spread. ``flow/scripts/corner_rc.tcl``
scales the platform's wire capacitance by 1.12 at the slow corner and 0.88
at the fast one before placement, resizing, the clock tree and global
routing, at both levels. After detailed routing, the scripted routed-timing
stage (``flow/scripts/routed_timing.tcl``) extracts the wires, reads a copy
of the SPEF for each corner with the sign-off's scale, and repairs setup to
0.05 ns and hold to its margin (0.02 ns in the partition, 0.05 ns at the
top), rerouting only the nets whose pins changed, for two rounds at most.
On this layout the partition needed no round. The routed report reads the
same corner copies.

Result
------

=====================================  ==================  ==================
Figure                                 29 periods          114 rows
                                       (c696f32)           (this run)
=====================================  ==================  ==================
die (um)                               2403.36 x 438.48    2403.36 x 430.92
die area (um²)                         1,053,830           1,035,656
standard cells, routed                 18,965              19,027
cell area (um²)                        293,537             295,061
utilization, core less SRAMs           50.5 %              52.4 %
flow's setup WNS, slow                 +0.735              +0.520
sign-off setup WNS, slow               +0.290              +0.629
flow's hold WNS, fast                  +0.073              +0.070
sign-off hold WNS, fast                +0.070              +0.061
=====================================  ==================  ==================

The flow now reads setup 0.11 ns worse than the sign-off instead of 0.45 ns
better, and the matcher's first stage (``u_window.columns[45]`` to
``u_matcher.g_pixel[1].g_template[61].count[1]``) is still the worst path,
at +0.629 ns. The sign-off figures are from the whole run of the partition
at commit 21da974 (every check passed but ``record``, whose figures had
moved), on the layout that later commits rebuild unchanged: the DEF of the
rebuild at 3f7760f is byte for byte the same.

Not checked
-----------

Metal density and fill are not checked, as before. The flow's extraction
still gives vias less resistance than the sign-off's, which the 65 ps above
contains.
