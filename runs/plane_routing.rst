Partition routing and sign-off
==============================

These runs took ``eet_plane`` from placement through the clock tree, global
and detailed routing, the routed clean-up, fill and GDS to the whole
sign-off. Each was ``make check-routed-plane views-plane`` with eight
threads (``THREADS=8``), and the flow's figures come from
``reports/routed.rpt``, the stage logs and the rule report. The RTL changed
from 48 to 64 templates between the second and the third run, and the
outline script sized each outline from its own synthesis.

=============================  ======  ========  ========  =========  =========  =====  ==========
Run                            Stage   WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC    area (um²)
=============================  ======  ========  ========  =========  =========  =====  ==========
48 templates, 25 periods       grt     +0.849    0         +0.10      0          --     236,897
48 templates, 26 periods       routed  +0.83     0         +0.07      0          0      235,792
64 templates, 29 periods       routed  +0.735    0         +0.073     0          0      293,537
sign-off, first whole run      final   +0.290    0         +0.070     --         0      293,540
sign-off, second whole run     final   +0.290    0         +0.070     --         0      293,537
sign-off, third whole run      final   +0.290    0         +0.070     --         0      293,537
=============================  ======  ========  ========  =========  =========  =====  ==========

WNS and TNS are setup at the slow corner, hold is the fast corner's WNS,
overflow is that of global routing at its end, DRC is the router's count
after detailed routing (sign-off: the kit's deck), and area is the standard
cell area without fill. The flow's figures are on propagated clocks and,
from the second row on, on the extracted SPEF. The first three rows are from
the flow at commits 0fae236 and 7659308, the sign-off rows from commits
84b8794, 93c084e and c696f32, the last two on the same layout.

Clock tree
----------

The scratch tree of the placement runs spent 1.08 ns of skew on setup. The
tree is now bounded by ``-max_skew 0.30`` and built with leaves of eight pins
(``CTS_ARGS`` repeats ``CTS_CLUSTER_SIZE`` and ``CTS_BUF_DISTANCE``, which it
replaces). Timing repair runs in ``post_cts.tcl`` after the SDC is read again
with ``::clock_tree_built`` set, so that the port delays count from the
tree's mean arrival, with a hold margin of 0.1 ns.

=======================================  =================  =================
Figure                                   48 templates       64 templates
=======================================  =================  =================
register latency, slow corner            1.52 to 1.79 ns    1.45 to 1.73 ns
tree skew by the builder                 268 ps             281 ps
register spread by the timer, derated    --                 439 ps
setup WNS after repair, placement RC     +0.91 ns           +0.70 ns
hold WNS after repair                    +0.10 ns           +0.10 ns
=======================================  =================  =================

The SRAM clock pins are reached at about 0.6 ns, over a nanosecond before
the registers, which leaves the read paths their time. The clock gates'
registers are balanced with the rest: the builder reports the gates reached
0.66 ns before the last register, and sign-off's port skew stays under its
500 ps.

Global routing layers
---------------------

The outline is 5.5 times as wide as it is tall, and horizontal demand on
Metal3 and Metal5 is three times the vertical. Metal5 also gives every
fourth track to the reserved bands and the straps. On the 64-template clock
tree database, three settings were routed globally:

=====================================  =========================  ===============  =================
Adjustment (Metal2, 3, 4, 5)           first routes' overflow     final overflow   Metal3 usage
=====================================  =========================  ===============  =================
0.30 on all                            11,005 tracks              547 (M3, M5)     65.9 %
0.10 on all                            4,152 tracks               0                49.6 %
0.30, 0.20, 0.10, 0.05                 5,311 tracks               0                56.9 %
=====================================  =========================  ===============  =================

A flat 0.30 overflows along the south edge of the third SRAM, as in the
placement runs. The flow keeps 0.30 on Metal2, which carries the pin access
and has four fifths of its capacity to spare, and gives the horizontal
layers nearly all their tracks. The tightest area then asks for 112 % of
what detailed routing fills with ease, on 4.7 % of the die, and detailed
routing closed from 177 markers in its first pass to none.

Outline
-------

The outline script now sizes the height for the routed utilization, with a
growth of 1.13 from synthesis. On the 48-template RTL, synthesis gave
209,046 um² of standard cells with scan flops and global routing 236,897 um²
(1.133). The die grew from 25 to 26 periods of 15.12 um. At 64 templates the
same script gave 29 periods (438.48 um) from 264,099 um²; the routed
partition has 293,537 um² (1.111), so 50.5 % of the core less the SRAMs
against the target of 52 %. The next period down would give 53.9 %.

Clock trunks after detailed routing
-----------------------------------

The first routed partition broke the clock trunk rule five times, with
Metal3 jogs of about 1 um that ended 0.1 um beyond the pin access area of a
clock gate or buffer:

.. code-block:: text

   offender clock_layers _00207_ Metal3 571.155 78.440 572.260 78.640 segment
   offender clock_layers clknet_leaf_14_clk_core Metal3 923.900 58.280 925.060 58.480 segment

In each case the pin lies under a Metal4 supply strap (x = 17.05 + 50.4 k
um), so the via up to Metal4 lands on the next free track past the cell.
``eco.tcl`` runs after detailed routing: it routes such nets again, then
keeps Metal4 off the row beyond the cell for one more route, then shifts the
cell by up to eight sites where its neighbours' padding allows. At 64
templates four nets broke the rule, the new route cleared three and the
Metal4 keep-out the fourth, and the rule report counts no violation.

Port buffers and the first whole sign-off
-----------------------------------------

The scan chains are stitched after the ports are buffered, so ``scan_out``
sat on the last register's net with logic. The partial sign-off of the
48-template layout failed ``electrical`` on ``scan_out[0]``. The clock tree
hook now buffers each such output. Its first version moved the port to a new
net and left an inner net named ``scan_out[2]``, which the first whole run
read as a loop and two drivers:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 23 s
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (hold5621)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[2]

The port now keeps its net and the cells move to the new one. The same run
failed ``equiv`` and ``rtl`` on every register, because the scan muxes were
compared in functional mode against netlists without them. The scan ports
and ``scan_en`` are now listed under ``[[inserted]]``, and ``equiv`` passes.

Sign-off
--------

The second whole run (commit 93c084e, ``make signoff-plane`` with
``--record``, 16 minutes on eight threads) passed every layout, timing and
logic check. It failed ``coverage`` and ``gatesim`` and left ``bench`` and
``mutants`` open, all on the testbench's collisions run, which failed on the
RTL itself:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 61 s
   PASS  clocks       10 of 10 items passed, 142 s
   PASS  routing      6 of 6 items passed, 180 s
   PASS  ir           2 of 2 items passed, 247 s
   PASS  drc          3 of 3 items passed, 649 s
   PASS  rtl          6 of 6 items passed, 938 s
   figures: ... cell_area_um2=2.9354e+05 wire_length_um=1.3113e+06 power_mw=10.895
            period_ns=8.695 setup_slack_ns=0.29048 hold_slack_ns=0.069797
   SIGNOFF FAIL eet_plane (not signed off): 24 passed; failed: coverage, gatesim;
            open: bench, mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Once the packet decoder, which lies outside the partition, was mended
(commit 22e28af), the partition's synthesis gave the same netlist, and the
third whole run (commit c696f32, 17 minutes) on the same layout passed every
check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 576 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  rtl          6 of 6 items passed, 926 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eet_plane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The figures of the two runs agree:

==================================  ==============  ==============  ==============
Figure                              slow            typical         fast
==================================  ==============  ==============  ==============
setup WNS, func                     +0.290 ns       +2.294 ns       +3.027 ns
hold WNS, func                      +0.211 ns       +0.134 ns       +0.070 ns
recovery, rst_core_n                +1.030 ns       --              --
port registers from their mean      0.250 ns        0.131 ns        0.065 ns
==================================  ==============  ==============  ==============

TNS is 0 at every corner and in both modes. The worst setup path runs from
``u_window.columns[54]`` to a template counter of the matcher. The flow read
+0.735 ns on the same layout, 0.45 ns more than sign-off, whose slow corner
takes the extracted capacitance times 1.12. A later repair must aim for that
gap. The mean register latency at the slow corner is 1.86 ns, within the
2.8 ns allowed, and the clock slew at the typical corner is 63 ps.

=============================  ============================================
Check                          Result
=============================  ============================================
router violations              0, 146,029 vias, 1.31 m of wire
antenna                        no violation (53 edge diodes)
rule report, routed            0 of 271 trunk nets, 4,575 padded cells
DRC                            no marker, main and extra rules
LVS                            10 of 10 items, the SRAMs as black boxes
IR drop, VDD                   0.146 % (1.75 mV), limit 2.0 %
IR drop, VSS                   0.136 % (1.63 mV), limit 2.0 %
power, typical                 10.90 mW, 3.46 mW of it in the SRAMs
=============================  ============================================

The drop is static, fed over the 34 VDD and 35 VSS TopMetal1 pins as
sign-off does by default. The top lands its TopMetal2 straps on every pin
every 30.24 um, so no feed points of its own were given.

Not run
-------

The kit's density rules and the stricter antenna deck of the closing notes
were not run on the partition's GDS. The views were written from the flow's
nominal SPEF at all three corners.
