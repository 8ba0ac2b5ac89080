Release 1.2: spare cells
========================

Release 1.2 puts spare-cell clusters into both levels for metal-only fixes,
inside the released outlines. The partition is laid out again (``make
layout-plane-r12``) in the ports, pins, pin order and outline of the routed
release 1.0 partition, and the top is a change on the routed release 1.1 top
(``make layout-top-r12``). The cluster content, reach and clocking are given
in *Tumut-EET specification*, "Release 1.2: spare cells". Figures are from
the runs named with them; the sign-off figures are recorded in
``runs/signoff.csv`` under ``eet_plane_r12`` and ``tumut_eet_r12``.

Spares
------

=========  ==========  ========  ========  =============  ===================
Level      Clock       Clusters  Cells     Area (um2)     Worst register to
                                                          spare (limit)
=========  ==========  ========  ========  =============  ===================
eet_plane  clk_core    35        525       7,366 (2.5%)   134.5 um (150 um)
tumut_eet  clk_core    7         98 + 4    1,257 + 58     271.6 um (300 um)
tumut_eet  clk_stream  3         42        539            (with clk_core)
=========  ==========  ========  ========  =============  ===================

Each cluster holds one of each kind, so the count of each kind equals the
count of clusters; the partition's clusters hold a clock gate besides. The
top's extra cells are the new leaf buffers for spare flops
(``spare_cNN_clock_buffer``). The top stage also put two delay cells
(``port_hold_pad*``) ahead of the first registers of the chains of
``scan_in[16]`` and ``scan_in[19]``, because flat timing counts the scan
inputs' budget from the mean clock arrival over the port registers of both
levels, which the new partition's tree moved 62 ps earlier, and read the
``scan_in[16]`` path at -0.037 ns there without them. The worst distances are those of the
reach report (``make spares-plane-r12``, ``make spares-top-r12``) on the
routed databases, per kind and clock in
``build/*_r12/reports/spare_reach.rst``; the worst kind in the partition is
the tie cell, and every other kind is within 3 um of it.

.. figure:: eet_plane_r12_spares.png
   :width: 100%

   The partition's 35 clusters (yellow) on their grid in the logic band,
   Metal1 and cells around them (``make picture-plane-r12``).

Skew of the top's spare flops
-----------------------------

The top's tree was not built again. Each spare flop hangs on a leaf with a
free place or on a new leaf buffer, and its clock arrival at the slow
corner on extracted wires is reported against the registers beside it
(``build/tumut_eet_r12/reports/spare_skew.rpt``):

==============  ==========  ======================  =============  ======
Spare flop      Clock       Leaf                    Arrival (ns)   Skew
==============  ==========  ======================  =============  ======
spare_c00_flop  clk_core    clknet_leaf_20          2.630          +0.000
spare_c01_flop  clk_core    new leaf buffer         2.713          +0.012
spare_c02_flop  clk_core    clknet_leaf_34          2.637          +0.000
spare_c03_flop  clk_core    new leaf buffer         2.693          -0.008
spare_c04_flop  clk_core    c01's new leaf buffer   2.714          +0.012
spare_c05_flop  clk_core    new leaf buffer         2.679          +0.029
spare_c06_flop  clk_core    new leaf buffer         2.641          -0.002
spare_c07_flop  clk_stream  clknet_leaf_7, 238 um   0.824          +0.002
spare_c08_flop  clk_stream  clknet_leaf_3, 427 um   0.853          +0.005
spare_c09_flop  clk_stream  clknet_leaf_3, 147 um   0.851          +0.003
==============  ==========  ======================  =============  ======

The new loads move the registers already on the tree too. Against release
1.1, on the stage's extracted wires at the slow corner, 87 of the top's
1,078 registers arrive more than 10 ps later, 64 more than 30 ps, and the
most 66 ps: the stream leaf that also feeds ``u_fifo.s_axis_tready`` and
the stream reset synchronizer, which ``spare_c08`` reaches over 427 um. No
register arrives earlier.

The stream tree has one net that drives all its leaves, and it had two free
places. A first layout hung two new leaf buffers on it and the third stream
flop on one of their leaves: the 25 registers on that net then arrived
0.21 ns later, and ``s_axis_tready``'s clock to output in the timing view
moved by 226 ps. An earlier one had hung three new leaf buffers there, and
sign-off's fanout check failed at 9 loads. A new leaf buffer now goes only
on a leaf buffer's input net that keeps two free places, and otherwise the
spare flop takes the nearest free leaf at any distance, as all three stream
flops do.

Area by kind
------------

Cells and standard-cell area by kind at synthesis, placement, after the
tree and routed (``make area-table-r12``; routed area without fill):

=============  ===========  ===========  ===========  ======================
Kind (um2)     1.0 synth.   1.0 routed   1.2 trial    1.2 routed
=============  ===========  ===========  ===========  ======================
flop           108,708      141,037      140,990      141,004
logic          109,532      109,804      101,380      101,367
logic buffer   12,340       8,228        6,964        6,978
repair buffer  --           18,342       17,090       18,244
clock tree     --           7,381        8,065        7,893
tie            15           5,770        5,668        5,683
hold           --           2,206        2,872        2,729
clock gate     1,296        1,296        1,296        1,296
port buffer    --           709          664          664
antenna        --           288          288          294
spare          --           --           --           7,366
total          231,889      295,061      285,276      293,517
=============  ===========  ===========  ===========  ======================

The synthesized flops are plain; the floorplan swaps them for scan flops
(+32,300 um2), which the utilization counts. Release 1.0 grew from
264,099 um2 with scan flops to 295,061 um2 routed: repair buffers for slew,
load and the fanout limit of 8, 375 of them on ``scan_en`` and 202 on the
core reset; the clock tree; a tie cell on the reset pin of each of the
1,002 flops without reset; and hold buffers. Cells sized up on paths with
slack added 272 um2 of logic.

Recovery by cause, release 1.0 routed against the release 1.2 trial
(``build/eet_plane_trial12``, the same flow without spares):

======================================================  ==========
Cause                                                   um2
======================================================  ==========
logic mapped at high synthesis effort                   -8,424
synthesis and repair buffers behind that logic          -2,516
tie cells                                               -102
clock tree (tree aim 0.10 ns, placement)                +684
hold buffers                                            +666
scan flops, port buffers, antenna diodes                -93
total                                                   -9,785
======================================================  ==========

What was tried and did not recover area:

* Sharing tie cells. Grouping the reset pins of flops without reset, up to
  8 within 40 um, cut the ties from 1,623 to 278 after global placement,
  and the repair that follows split them again to 809; it keeps the tie
  nets of set and reset pins short against crosstalk (the tool notes in
  ``tools/README.rst`` give its message). Tried at 2, 4 and 8 pins and 10 to
  40 um: 797 to 824 tie cells each time.
* Keeping global placement from buffering (``GPL_KEEP_OVERFLOW=0``): the
  repair after placement buffered the same nets for slew, load and fanout,
  and the routed area fell by only 366 um2.
* Having every repair give slack beyond its margin back for area: 1,643 um2
  less at a flow setup slack of +0.05 ns with release 1.0's margins, and
  none (285,080 against 285,276 um2) once the repairs kept 0.30 ns.

The trial routed at 285,276 um2 against a target of at most 287,784 um2
for the 35 planned clusters (7,366 um2), and its floorplan check with the
planned area passed at 52.0% (``make check-trial-r12``). With the spares
the partition routes at 293,517 um2, 52.1%, the nearest row to 52%
(``make checks-plane-r12``).

Timing and power
----------------

Sign-off figures, release 1.1 (release runs of 2e301f4) against release 1.2:

========================================  ==========  ==========
Figure                                    1.1         1.2
========================================  ==========  ==========
partition setup, slow (goal >= +0.30)     +0.629      +1.078
partition hold, worst corner              +0.061      +0.064
partition power, mW (goal <= 11.03)       10.81       10.94
top setup, slow                           +1.653      +1.645
top hold, worst corner                    +0.099      +0.099
top power, mW (goal <= 47.80)             46.86       47.50
flat setup, slow (goal >= +0.30)          +0.628      +1.078
flat hold                                 +0.025      +0.032
========================================  ==========  ==========

The figures are those of the release 1.2 sign-off runs (``--record``,
then ``--release``) and of ``make checks-top-r12`` for flat timing:

.. code-block:: text

   SIGNOFF PASS eet_plane_r12: 30 passed; not applicable: rebuilt, levels, faults, record   (3ee5b6d, --record)
   SIGNOFF PASS eet_plane_r12: 32 passed; not applicable: levels, faults                    (0c80ca5, --release)
   SIGNOFF PASS tumut_eet_r12: 32 passed; not applicable: faults, record                    (1f2a50c, --record)
   SIGNOFF FAIL tumut_eet_r12 (not signed off): 32 passed; failed: rebuilt; not applicable: faults
           fail handoff/tumut_eet_spares.csv: differs from build/tumut_eet_r12/results/tumut_eet_spares.csv
                                                                                             (6763636, --release)
   SIGNOFF PASS tumut_eet_r12: 33 passed; not applicable: faults                            (dae8b4a, --release)

The failed release run found the committed top spare list stale: it came
from a list that make had not made again after the last top layout, because
the rule for it named the top's folder before that was set. The list was
copied again from the build and the run repeated. Setup
in the partition rose because its logic is new and its repairs keep
0.30 ns in hand; the worst partition path is now a line-store capture, not
the matcher. Flat hold is the ``scan_in[16]`` port path, which the delay
cell holds at +0.032 ns; without it flat timing read -0.037 ns there. In
shift mode the top's setup is +4.004 ns and hold +0.099 ns.

Power rose by 0.13 mW in each partition (10.81 to 10.94 mW): the new
partition's clock tree took 0.15 mW more than release 1.0's and its logic
0.06 mW less, and the 35 spare clock gates, held off, take 0.06 mW while
their flops take none. The top rose by 0.64 mW, four partitions' worth and
0.12 mW of its own ten spare flops and leaf buffers.

Checks on the release 1.2 databases
-----------------------------------

=========================================  =======================================================
Check                                      Result
=========================================  =======================================================
floorplan check, partition                 PASS: 52.1%, the nearest row to 52%; pins, SRAMs,
                                           layers; chains of 555, 555, 555, 554 flops
trial floorplan check, planned spares       PASS: 52.0% with 7,366 um2 planned
floorplan check, top                       PASS: channels 22.68 um, TopMetal2 at most 4.00 um;
                                           chains of 167, 168, 165, 588 flops
rule report, both levels, both inputs      clock layers, padding, reserved tracks 0 / 0 / 0;
                                           662 / 279 and 293 / 115 clock / trunk nets
spare reach report and its failing cases   PASS (134.5 um, 271.6 um); a cluster removed and a
                                           role removed both fail
flat timing, both modes, slow and fast     setup +1.078 ns, hold +0.032 ns (func); +4.004 ns,
                                           +0.051 ns (shift)
insertion delay                            latest 2.749 ns; partition pins 0.339 to 0.366 ns
scan shift                                 20 chains of the top, 4 of the partition: no mismatch;
                                           the partition's 35 spare flops off the chains
reset X check                              RTL and both netlists: no unknown control output
reserved tracks in the hand-off abstracts  1,124 of 1,124 and 256 of 256 open
hand-off timing                            WNS within 0.8 ps and every endpoint within 1.2 ps
                                           (5,577 func, 4,939 shift), slow and fast
Liberty views against the routed top       within 16 ps on every port arc
=========================================  =======================================================

What failed on the way
----------------------

The spares went in several ways before these. Each was judged on a routed
partition and, for power, on sign-off's power check alone.

=====================================================  ===========  ======  =========  ================================
Way                                                    Area (um2)   Setup   Power      Result
=====================================================  ===========  ======  =========  ================================
clusters after global placement, no placement again    301,200      -0.23   --         flow setup before repair -0.23 ns
same, cells placed again around the clusters           293,102      +0.98   --         reach 191 um: registers moved
passes until every register is in reach (42)           294,826      +1.23   11.361     power goal failed at sign-off
one shared clock gate for all spare flops              297,894      +1.26   --         tree of 694 cells, over the area
a clock gate per cluster, gates as tree sinks          296,284      +0.82   11.298     tree +0.36 mW, latency +0.45 ns
gates hung on free leaves after the tree (36)          295,310      +0.75   10.975     over the area
same, grid of 35, x2 cells                             --           --      --         no free leaf in that tree
leaves of 7 to leave room for the gates                293,984      +0.81   11.185     tree +0.21 mW
gates on free places at any level of the tree          295,422      -2.40   11.324     gating checks on ``scan_en``
flops as tree sinks, gates put in after the tree       294,276      +0.93   11.060     power 0.03 mW over
same, tree slew aim 0.10 ns, flops on the chains       292,808      +1.07   10.952     ``constrained``: 35 unclocked
                                                                                       scan launches
same, spare flops off the chains                       293,517      +1.08   10.940     this release
=====================================================  ===========  ======  =========  ================================

Setup is the flow's figure on extracted wires, which reads about 0.1 ns
below sign-off's. The power figures are sign-off's (``--only power``).

The top's stage went through these:

============================================================  ==========================================
Way                                                           Result
============================================================  ==========================================
a new leaf buffer per far cluster on the nearest leaf         sign-off ``electrical``: the stream tree's
buffer's input net                                            net at 9 loads
the same with a free place kept                               flat hold -0.037 ns at ``scan_in[16]``
                                                              (own check), no delay cells yet
new buffers on the nearest tree net above the leaves          spare flops clocked far ahead, hold repair
                                                              stopped on congestion
two new buffers on the stream net, third flop on their leaf   25 stream registers 0.21 ns later
a new buffer only where two places stay free, else a free     this release: at most 66 ps on one leaf
leaf at any distance
============================================================  ==========================================
