Release 1.5: power recovery of the 115 MHz product
==================================================

Release 1.5 lays release 1.3's product out again for at least 10% less
power, at release 1.3's clock, outlines and pins, from release 1.3's RTL
with the release 1.5 patch (clock gates on the window, each matcher stage,
the pulse generator's read and code stages, the trapping and framer
registers, the matcher's and pulse generator's gates opening only for a new
value, and each SRAM's inputs held at zero while idle). Its goals are
9.85 mW for the partition and 42.76 mW for the top. Power is the figure of
the sign-off's ``power`` check: the locked workload's activity on the
routed, extracted layout at the typical corner.

Power before and after
----------------------

=========  ============  ============  ===========  ==========
Level      Release 1.3   Release 1.5   Change       Goal (1.5)
=========  ============  ============  ===========  ==========
partition  10.946 mW     6.225 mW      -43.1%       <= 9.85 mW
top        47.521 mW     28.181 mW     -40.7%       <= 42.76 mW
=========  ============  ============  ===========  ==========

Each figure is the ``--only power`` run of its level (``build/<level>/so_power``):

=================  =========  =================================  ========  ==================================
Run                Figure     Checkout                           DEF       Partition report
=================  =========  =================================  ========  ==================================
``eet_plane_r13``  10.946 mW  main, f909efa                      5a913cf4  --
``tumut_eet_r13``  47.521 mW  main, 66da0dd                      32cfa42a  2ac67670 (``eet_plane_r13``)
``eet_plane_r15``  6.225 mW   main, c5f32ca                      f362d2a0  --
``tumut_eet_r15``  28.181 mW  main, f3dc35e                      1de70eac  ``eet_plane_r15`` --release (FAIL:
                                                                           mutants)
=================  =========  =================================  ========  ==================================

The DEF column is the SHA-256 prefix of the routed DEF that each run
read. The release 1.5 runs are of the layouts with the value-driven gates:
the partition's ``--record`` and ``--release`` runs gave the same 6.225 mW,
and the top's run, like its ``--record`` run (the same figure), read the
report of the partition's ``--release`` run at bcc4f3a. A top layout before
the last spare change (DEF c0ce4984) gave 28.165 mW. The release 1.3 runs were made again on the rebuilt layouts in
this checkout and gave the same figures. The first release 1.3 top run
ended without a figure, because the partition's sign-off report did not
exist yet ("macro.report: there is no file
build/eet_plane_r13/signoff/report.json"); the run above was made after
it. The first release 1.5 layout, whose gates opened on registered enables
alone, gave 8.618 mW and 37.992 mW (DEFs d4dc6931 and b5197b81, at 1a1a8d8
and 35a8ac0), and an earlier one with the tree's register clock slew at
0.10 ns 8.885 mW and 38.787 mW.

Partition breakdown
-------------------

``make power-breakdown-r13 power-breakdown-r15``; the tables and how
they are made are in the checks guide, "Power breakdown". Every table adds
up to its run's figure to 0.001%.

=================================  ============  ============  ============  ==========
Group (report_power's rule)        1.3 (mW)      1.5 first     1.5 (mW)      Change
                                                 layout (mW)
=================================  ============  ============  ============  ==========
clock: tree buffers, clock gates   2.510         2.587         1.870         -0.640
sequential                         3.951         3.391         1.645         -2.306
of which register clock pins       3.684         3.089         1.339         -2.345
combinational                      1.024         0.999         1.069         +0.045
macro (three SRAMs)                3.461         1.641         1.641         -1.820
total                              10.946        8.618         6.225         -4.721
=================================  ============  ============  ============  ==========

=================  ============  ============  ============  ==========
Unit               1.3 (mW)      1.5 first     1.5 (mW)      Change
                                 layout (mW)
=================  ============  ============  ============  ==========
u_line_store       4.229         2.366         2.371         -1.858
u_matcher          3.303         2.881         1.293         -2.010
u_window           0.450         0.401         0.404         -0.046
u_pulse_generator  0.371         0.347         0.242         -0.129
eet_plane          0.149         0.149         0.150         +0.001
u_registers        0.008         0.007         0.008         0
clock tree         2.370         2.405         1.698         -0.672
spares             0.063         0.060         0.060         -0.003
=================  ============  ============  ============  ==========

"1.5 first layout" is the release 1.5 layout whose gates opened on the
registered enables alone (routed DEF d4dc6931, 290,219 um2 of cells). In
the release layout (f362d2a0) the matcher's and the pulse generator's
gates open only for a new value. By clock gate (``make
power-breakdown-r15``), the matcher's stage 1 takes 0.160 and 0.043 mW on
its two gates of pixel 0 (open in 22.4% and 5.9% of the cycles), stage 2
0.072 mW (19.9%) and stage 3 0.018 mW (18.2%); in the first layout the
384 count registers of stage 1 alone drew 1.516 mW. The
tree has 504 cells against 608, and the ungated ``clk_core`` still carries
102 registers, the three SRAMs and 1.158 mW of tree.

In the first layout the new gates opened in 80% of the workload's cycles (each matcher stage,
the window's columns, the pulse generator's read and code stages), and the
line store's gates of release 1.3 (bank 0's capture, staging and write
data) in 22 to 23%. The register clock pins draw 0.595 mW less. The clock
tree draws 0.035 mW more, with 608 buffers against 584: its buffers stand
300 um apart and aim at a clock slew of 0.15 ns, and the gated subtrees are
new. With a slew of 0.10 ns it drew 2.649 mW (593 buffers).

Nearly four fifths of the drop is in the line store's SRAMs:

==============================  ============  ============
SRAM part (uW)                  1.3           1.5
==============================  ============  ============
bank 0, ``A_CLK``               3,199.5       1,593.6
bank 0, other pins, leakage     46.4          46.4
banks 1 and 2, each             107.5         0.4
==============================  ============  ============

Banks 1 and 2 are idle through the whole workload, and with their inputs
held at zero they draw only leakage. Bank 0's ``A_CLK`` power is the
Liberty's energy of each state of ``A_MEN``, ``A_WEN`` and ``A_REN``,
weighed by the product of the three pins' duties. Release 1.3 holds
``A_REN`` as the inverse of ``A_WEN`` in every cycle (duty 0.770), and
release 1.5 only in enabled cycles (duty 0.219), so the weight of the read
states falls by about three quarters. In this workload the duties add up
exactly as reads and writes only in enabled cycles would (0.2299 + 0.2186 =
0.4485). The sign-off's figure keeps the product, and release 1.5 meets
its goals by it. Counted by cycles, release 1.5 saves 4 to 5% (below, "SRAM
power by counted cycles").

Top breakdown
-------------

Each partition counts with its own run's figure, as the sign-off adds it,
so the top's own cells are all that the top's tables split further:

=================================  ============  ============  ============  ==========
Top's own cells                    1.3 (mW)      1.5 first     1.5 (mW)      Change
                                                 layout (mW)
=================================  ============  ============  ============  ==========
clock: tree buffers, clock gates   1.453         1.488         1.262         -0.191
sequential                         2.138         1.877         1.878         -0.260
combinational                      0.146         0.155         0.140         -0.006
partitions (4 x the partition)     43.784        34.473        24.900        -18.884
total                              47.521        37.992        28.181        -19.340
=================================  ============  ============  ============  ==========

The trapping's input and result gates and the framer's output gate open in
74% of the cycles and hold 225 registers. The ungated core clock keeps 163
registers against 389. Of the units, the trapping falls from 0.766 to
0.590 mW and the framer from 0.313 to 0.248 mW. The top's own cells take
3.281 mW, 12.2% below release 1.3's 3.737 mW and within the 3.36 mW that
the goal's derivation leaves them with the partitions at their goal. The
top's RTL is the same in both release 1.5 layouts; its tree is new in the
release layout, since the partitions' views changed.

Layout estimates
----------------

``make power-estimate-r13 power-estimate-r15``: OpenROAD's report_power on
the flow's databases with the flow's parasitics and the run's activity,
against the run's figure in the level's own cells (the top's partitions
apart). Each run and the flow's results share their routed DEF. The
release 1.5 columns are of the release layouts with the value-driven gates
(DEFs f362d2a0 and 1de70eac), made again on main at b169aef.

==================================  ============  ============  ============  ============
Stage, parasitics                   Partition     Partition     Top 1.3       Top 1.5
                                    1.3           1.5
==================================  ============  ============  ============  ============
sign-off, own cells                 10.946 mW     6.225 mW      3.737 mW      3.281 mW
placed, placement estimate          --            -2.5%         --            -12.5%
after the tree, placement estimate  --            +0.7%         --            -0.1%
globally routed, global routing     --            -1.3%         --            -0.4%
routed, placement estimate          +0.9%         +0.7%         +3.4%         +3.9%
routed, the flow's own SPEF         +0.3%         +0.3%         -0.4%         -0.1%
==================================  ============  ============  ============  ============

From the tree on, the estimate stays within 1.3% of the sign-off at the
partition and within 3.9% at the top, so an idea can be judged there. On
the first release 1.5 layouts (DEFs d4dc6931 and b5197b81, registered gate
enables) the partition read 27.0% high before the tree, nearly all of it in
the registers' internal power, where each clock still reaches its registers
as one unbuffered net; with the value-driven gates the placed partition
reads 2.5% low. The top reads 12.5% low before the tree. The release 1.5
top's earlier stages are those of its base layout, before the spare
clusters. Release 1.3's partition is a metal edit of release 1.2's layout,
and its top is release 1.2's, so neither has earlier stages of its own. The
layout tool's own report_power reads 10 to 20% low from the tree on, and
is not used for judging.

SRAM power by counted cycles
----------------------------

``make power-cycles-r13 power-cycles-r15`` counts every SRAM's ``A_CLK``
rising edges by state and its input pin edges in the ``workload`` run of
each release's top bench (``build/r13/sram_cycles`` and
``build/r15/sram_cycles``, with ``runs/workload.log``, both ``BENCH PASS``),
prices them with the kit's typical SRAM Liberty and puts them in place of
the SRAM rows of the four power runs above (checks guide, "SRAM power by
counted cycles"). The counts were first made on r15power at 1b28590 for the
layout with a clock slew of 0.10 ns, and the figures below again on main
at 1a1a8d8 for the release layouts.
Every figure in this section is an estimate.

In both releases bank 0 of each partition sees 3,840 writes and 3,651 reads
in 16,701 edges, and banks 1 and 2 see no access. The states agree with
the duties of the sign-off's activity (writes 0.2299, reads 0.2186):

============================  ============  ============  ============  ============
``u_plane_c``, uW             1.3 sign-off  1.3 counted   1.5 sign-off  1.5 counted
============================  ============  ============  ============  ============
bank 0, ``A_CLK``             3,199.5       3,870.1       1,593.6       3,847.7
bank 0, other pins, leakage   46.4          46.5          46.4          46.5
banks 1 and 2, each           107.5         82.7          0.4           0.4
three SRAMs                   3,460.9       4,081.9       1,640.8       3,895.0
============================  ============  ============  ============  ============

Bank 0's ``A_CLK`` draws 22.4 uW more in release 1.3, from ``A_REN`` held
high in its 9,210 idle cycles (0.3537 pJ each). Banks 1 and 2 of release
1.3 see ``A_WEN`` or ``A_REN`` high in every cycle and the shared address
and data moving, and those of release 1.5 see nothing.

=========  ============  ============  ============  ==========  ============
Level      1.3 (mW)      1.5 first     1.5 (mW)      Change      90% of 1.3
                         layout (mW)                             counted
=========  ============  ============  ============  ==========  ============
partition  11.567        10.872        8.479         -26.7%      10.410
top        50.050        47.023        37.213        -25.6%      45.045
=========  ============  ============  ============  ==========  ============

The top's figure is its run less four times the partition's SRAM rows,
plus the twelve counted SRAMs, each partition with its own counts. The
line store is the same in both release 1.5 layouts, and so are the counts:
bank 0 of each partition sees 3,840 writes and 3,651 reads, and its
``A_CLK`` draws 3,847.7 uW by count against 1,640 uW by the sign-off's
weighting. By counted cycles the release layout saves 3.088 mW in the
partition, 26.7%, and 12.837 mW at the top, 25.6%, above the 10% of both
goals. The release 1.5 figures are from ``python3
flow/checks/sram_cycles.py levels`` with the partition's and the top's
power runs above and the counts of the workload run at c5f32ca (``make
power-cycles-r15`` reads the release 1.3 runs as well, and stopped here
because the release 1.3 top's power run, made on a partition report of a
power run alone, lists no partition power in its instance table). The
release 1.3 figures and the first layout's are from ``make
power-cycles-r15`` at 1a1a8d8, on the same release 1.3 layouts, which this
checkout rebuilt byte for byte. With the clock slew of 0.10 ns the counted
figures were 11.139 mW (-3.7%) and 47.819 mW (-4.5%).

Changes and their gains
-----------------------

Each change was judged by the sign-off's power check on a routed partition
(``make experiment-r15``, ``make power-experiment-r15``) or on the release
layouts:

=================================================  ==========  ===========================================
Change                                             Partition   Measured on
=================================================  ==========  ===========================================
release 1.3 as released                            10.946 mW   ``eet_plane_r13``, 5a913cf4
gates, SRAM inputs held still, tree buffers        8.885 mW    first release 1.5 layout (record run at
300 um apart, register clock slew 0.10 ns                      3944e63)
the same with the tree's buffers 160 um apart      9.022 mW    experiment ``exp15_buf160``
register clock slew 0.15 ns                        8.618 mW    experiment ``exp15_slew15``, then the
                                                               release layout
register clock slew 0.20 ns                        8.704 mW    experiment ``exp15_slew20``, one trunk
                                                               wire below Metal4 left
slew 0.15 ns, buffers 450 um apart                 8.618 mW    experiment ``exp15_slew15buf450``, one
                                                               trunk wire below Metal4 left
stage 1 holds a copy of the 90-bit window, not     6.790 mW    experiment ``exp15_copy`` (branch
the counts (one gate); not taken                               ``r15-match``), setup +0.220 ns
value-driven matcher and pulse generator gates,    6.040 mW    experiment ``exp15_dgate_one``, setup
one compare over each stage; not taken                         +0.274 ns
the same with stage 1 split over two gates         6.225 mW    experiment ``exp15_dgate``, then the
                                                               release layout
=================================================  ==========  ===========================================

The tree's buffer distance gained 0.137 mW and the looser clock slew
0.267 mW (sign-off's typical clock slew 86.5 ps against its limit of
150 ps, setup +0.416 ns, hold +0.074 ns). A slew of 0.20 ns gained less,
and 450 um nothing, and both left a clock trunk wire below Metal4, so
release 1.5 keeps 0.15 ns and 300 um. By the unit table of that layout the
gates and the held SRAM inputs gave the rest: the line store 1.86 mW (most
of it the SRAM state weighting above), the matcher 0.41 mW, the window
0.05 mW, and at the top the trapping and the framer 0.24 mW. No cell was
sized down beyond the flow's own repair.

That layout saved only 6.0% by counted SRAM cycles, because the matcher's
stages stayed open in 80% of the workload's cycles. The activity check's
table showed that their registers take a new value far less often (plane
c, stage 1 of pixel 0: 3,781 of 13,327 open edges; stage 2 3,317; stage 3
3,019; the pulse generator's read and code stages 3,862 of 13,365), and
the 384 stage-1 count registers alone drew 1.516 mW. Two changes to the
matcher were laid out and measured:

* Stage 1 holding one copy of the 90-bit window for both pixels, and stage
  2 counting the mismatches from it, removes 304 registers: 6.790 mW and
  279,254 um2 of cells, but setup fell to +0.220 ns on the path from the
  copy through the count and the best of eight to ``group_best`` (the
  copy's gated clock 0.26 ns later than the capture register's). It would
  also have taken the partition to 109 rows.
* Gates that open only for a new value: each matcher and pulse generator
  gate takes its registered enable AND a compare of the stage's D inputs
  with its Q outputs. Stage 1 opens in 3,732 of 13,327 edges (plus 985 on
  the second gate), stage 2 in 3,330, stage 3 in 3,032, the read and code
  stages in 3,875. With one compare over each stage's 197 registers the
  gate's enable left +0.274 ns (6.040 mW); with stage 1 split over two
  gates (templates 0 to 31 with the density and center, and 32 to 63) the
  gating checks keep +0.45 ns or more and the worst path is an SRAM
  capture at +0.354 ns, for 6.225 mW. The compares add 9,244 um2 to the
  synthesized cells and 17,313 um2 routed.

Release 1.5 takes the value-driven gates with the split stage 1.

Layout runs that failed
-----------------------

* The first partition layout failed sign-off's parasitics check: the spare
  net ``spare_c01_tielo_0_net`` was read back from the DEF in two pieces,
  although its shapes touch. The router gave the same wire when the net was
  routed alone, so ``flow/eet_plane_r15/reroute.tcl`` routes it once more
  with Metal2 kept off the joint, before the final database is written.
* The new gates' small trees left two clock trunk wires below Metal4 at
  each level, where a wire climbs from a pin past the top of its row. The
  routed clean-up now also moves a cell of the next row, and one or two
  rows away (``TRUNK_MEND_NEXT_ROW``). Before that the top's spare change
  stopped on the rule check.
* Flat timing of the first release 1.5 top failed hold at the fast corner
  by 26 ps on the scan inputs of the top's own chains (``scan_in[16]`` to
  ``[18]``): the partition's new tree moves the mean clock arrival over the
  port registers of both levels about 0.17 ns earlier than the top's own
  timing sees. The pads ahead of those registers are now
  ``sg13g2_dlygate4sd3_1`` (``PORT_HOLD_PAD_CELL``), and flat hold is
  +0.080 ns.
* The first ``--record`` of the top on the released partition failed the
  electrical check: the tree builder hung ten of ``clk_stream``'s leaf
  buffers on its port net ("fanout ... worst clk_stream 10 (at most 8)" at
  every corner and mode). The top's post-tree step now splits a clock port
  net over the limit behind ``sg13g2_buf_8`` buffers at the centres of
  their loads (``CLOCK_ROOT_SPLIT``), two of five leaves each here.
* The top's spare change on the partition with the value-driven gates
  failed four times before it passed. First the extraction stopped on two
  open nets (``clknet_15_11__f_clk_core`` and ``spare_c03_leaf``): where no
  shift of a new leaf buffer kept its trunk net on Metal4 and Metal5, the
  loop put the buffer back without routing the net again. Once the net was
  routed again and the routed clean-up's cell moves followed, one trunk
  wire stayed below Metal4 and hold fell to -0.229 ns. The timing repair
  then legalized the whole filled top, moved cells under 4,217 nets and
  reached -1.096 ns, and the run was stopped. With leaves reached up to
  400 um, two clusters shared one leaf 290 um away and ``spare_c01_flop``
  was clocked 0.89 ns after its chain neighbour (hold -0.101 ns at its scan
  input). The next change reached leaves up to 700 um, widened the
  keep-out of a trunk wire's reroute step by step (cleared at 0.5 um),
  repaired with the fill taken out and only new and resized cells legalized
  (hold -0.154 to +0.089 ns, 162 nets routed again), and placed clusters
  for a reach of 240 um, since at 260 um a cluster's flop legalized 308 um
  from a register (the limit is 300 um). Its ``--record`` run (f890a5e)
  failed the clock slew check: ``spare_c02_flop`` hung 309.6 um from its
  leaf, 162.8 ps against 150 ps at the typical corner, 8 pins over, and
  the run was stopped. The release layout reaches leaves up to 300 um, so
  three clusters get a new leaf buffer (hold -0.232 to +0.089 ns in one
  round, 174 nets, 0 trunk wires below Metal4, reach 259.2 um).
* The first ``--record`` of the partition with the value-driven gates
  failed only the rebuilt check: the committed spare list was the earlier
  layout's.
* The first ``--record`` of the partition with its faults failed the
  faults check: the partition bench's new run ``priority`` broke the run
  count of ``make test-r15-bench`` and the output comparison's release 1.3
  bench. Both were mended (commit a2dafc7).

Sign-off and own checks
-----------------------

==============================  ===============================  ===================================================
Run                             Checkout                         Verdict
==============================  ===============================  ===================================================
``eet_plane_r15 --record``      3944e63, clock slew 0.10 ns      SIGNOFF PASS, 30 passed, no faults listed yet
``eet_plane_r15 --record``      ed29642, 91ab09e, slew 0.15 ns   FAIL: faults (the bench count, then r15_code_late)
``eet_plane_r15 --release``     1a1a8d8                          SIGNOFF PASS, 32 passed, faults 9 of 9
``tumut_eet_r15 --record``      1a1a8d8                          stopped on electrical: clk_stream fanout 10
``tumut_eet_r15 --record``      4149717                          SIGNOFF PASS, 32 passed
``tumut_eet_r15 --release``     75d6824                          SIGNOFF PASS, 33 passed, faults 3 of 3
``eet_plane_r15 --record``      a397707, value-driven gates      FAIL: rebuilt (the earlier spare list), 30 passed;
                                                                 mutants 90% and 80%, faults 11 of 11
``eet_plane_r15 --release``     c5f32ca                          FAIL: mutants, 25 of 30 (83.3%) with the design's
                                                                 own bench; 31 passed
``eet_plane_r15 --release``     bcc4f3a, patience 3              FAIL: mutants, 25 of 30 again; 31 passed
``tumut_eet_r15 --record``      f890a5e                          FAIL: clocks (slew 162.8 ps at a spare flop);
                                                                 stopped
``tumut_eet_r15 --record``      f3dc35e                          FAIL: levels only (the partition's verdict), 31
                                                                 passed; mutants 96.7% and 70%, faults 3 of 3
``eet_plane_r15 --only``        f6563e3, before its commit       FAIL: design, bench/runs 13 (at most 12), with
                                                                 counts as a run of its own
``eet_plane_r15 --release``     f6563e3, run isolated_counts     SIGNOFF PASS, 32 passed; mutants 27 of 30 (90%)
                                                                 and 16 of 20 (80%), faults 11 of 11
``eet_plane_r15 --release``     clean clone of fe84117           SIGNOFF PASS, 32 passed; mutants 27 of 30 and 16
                                                                 of 20, faults 11 of 11
``tumut_eet_r15 --release``     clean clone of fe84117           SIGNOFF PASS, 33 passed; mutants 29 of 30 (96.7%)
                                                                 and 14 of 20 (70%), faults 3 of 3
==============================  ===============================  ===================================================

The first three partition runs and the first three top runs are of the
first layouts (DEFs d4dc6931 and b5197b81); the others are of the layouts
with the value-driven gates (partition f362d2a0; top c0ce4984 at f890a5e
and 1de70eac at f3dc35e). At a release only
the design's own bench counts for the mutation check. In the runs at
c5f32ca and bcc4f3a its survivors there were 3 (``NO_MATCH_CODE`` never
reset) and 20 (a ``better`` input of pixel 0's template 0), which the
partition bench catches, 30 (one bit of one count of template 51 in pixel
1), which no bench caught, and 11 and 19, which change no output: with the
reset flush stuck at 1, or a stage 2 gate's registered enable stuck at 1
beside its compare, a gate only loads the value that its stage already
holds. The check's proofs of 11 and 19 did not finish, also with
``patience = 3``, so it counts them as survivors. ``make
r15-activity-copy`` fails on copies with mutants 11 (32 gates over,
``build/r15/activity/m11``), 90 and 96 (8 and 4 gates), each run once on
the sources of c5f32ca; 19 opens no extra edge in the workload.

The top bench's new run ``isolated_counts`` (*Testbenches*, "The run
isolated_counts") answers 30 and 20: release 1.3's ``isolated``, then every
template with two wrong care bits in a three of its count and every pair of
templates in a group of eight where the higher one wins by one mismatch.
The sign-off takes at most twelve runs of a bench, so it takes the slot of
``isolated``; a first try with the counts as a run of their own failed the
design check (13 runs). The ``--release`` run at f6563e3, with the same
draw, caught 30, 20, 12 and 14 with it and passed: 27 of 30 and 16 of 20,
survivors 3, 11, 19 and 90, 96, 105, 107, the proofs of 11 and 19 still
undecided. Nothing is left in ``tb/pending``.

The clean clone of fe84117, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release``, which now begins with release 1.5. Every start
rebuilt byte for byte (routed DEFs be6c5a5e, ec689e69, 4e2e70d9, 6325b895,
32cfa42a, 5a913cf4), and so did both release 1.5 layouts (f362d2a0 and
1de70eac). From its two release 1.5 runs::

    PASS  mutants      2 of 2 items passed, 792 s
    PASS  faults       11 of 11 items passed, 210 s
    figures: ... power_mw=6.225 period_ns=8.695 setup_slack_ns=0.35388 hold_slack_ns=0.078892 ...
    SIGNOFF PASS eet_plane_r15: 32 passed; not applicable: frozen, levels

    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  faults       3 of 3 items passed, 153 s
    figures: ... power_mw=28.181 period_ns=8.695 setup_slack_ns=1.344 hold_slack_ns=0.089418 ...
    SIGNOFF PASS tumut_eet_r15: 33 passed; not applicable: frozen

In the same run the benches passed (top 12 of 12 runs, partition 7 of 7),
the output comparison found releases 1.3 and 1.5 equal in every cycle of
every run, ``isolated_counts`` included, ``make check-r15-cases`` matched
all 24 files, and the activity check passed on the RTL (47 gates and 12
banks). The whole run, releases 1.5, 1.4 and 2.0, ended "signoff: every
step passed" in 4 h 18 min (``eet_plane_r14`` 33 passed, ``tumut_eet_r14``
32, ``eet_plane_wide`` 32, ``tumut_eet_wide`` 32), so fe84117 is the
release 1.5 commit.

The project's own checks on the layouts with the value-driven gates
(partition f362d2a0 at f890a5e, top 1de70eac at f3dc35e):

=====================================  ===========================================================
Check                                  Result
=====================================  ===========================================================
flat timing, both modes, slow and      setup +0.354 ns (func slow), hold +0.084 ns (fast), PASS
fast (``make checks-top-r15``)
insertion delay                        3.774 ns at the slow corner, partition pins 0.551 to
                                       0.593 ns, 2.175 ns inside each partition, PASS
floorplan check, partition             PASS: 54.6% routed in 112 rows, the most that the locked
(``make checks-plane-r15``)            die area allows; outline, SRAMs, keep-outs, pins, layers
                                       and chains pass
floorplan check, top                   PASS: 3,024 x 1,890 um, channels 22.68 um, pins, chains
rule report on both inputs             0 violations at both levels (``make rules-inputs-r15``)
scan shift, reset X                    PASS at both levels (4 partition chains of 559, 559, 559 and
                                       556 flops, 20 top chains)
spare reach                            partition 35 clusters, worst 135.1 um; top 9 clusters, worst
                                       259.2 um, PASS
reserved tracks in the abstracts       1,124 of 1,124 and 256 of 256 open, PASS
hand-off timing                        WNS within 2.0 ps, every endpoint within 6.6 ps, PASS
activity check                         PASS on the RTL, 47 gates and 12 banks; fails on 7 damaged
                                       copies (``make test-r15-activity``, in CI)
pin comparison with release 1.3        PASS: every pin the same; fails on a moved and a renamed pin
=====================================  ===========================================================

CI
--

``.ci/run`` on a clean clone of e51a2f5, with an empty ``HOME``, passed
17 steps in 36 min 55 s of wall time on an otherwise idle machine. The
longest step is release 1.5's benches with the activity check and its
damaged copies (1,709 s), which keeps CI well above its aim of 20 minutes.
The damaged copies were checked one at a time; ``tests/activity/test_faults.sh``
now checks three at a time (``ACTIVITY_FAULT_JOBS``), on sources made once
beforehand, and ``make test-r15-activity`` took 6 min 23 s in the project
checkout at 1199388 (the twelve copies 313 s), beside the clean-clone
release run, with the same verdicts: the seven faults fail as they must and
the five listed misses pass.
A clean clone of 53cac5a passed in 49 min 58 s while the partition's
``--release`` run and the power runs shared the machine (a load of up to 28
on 15 cores). An earlier clean clone of fba6ac7, before the value-driven gates,
passed in 21 min 19 s beside the top's ``--record``. Release 1.5 adds
three function steps side by side (its benches and activity check, and
both levels' function checks with mutants) and its partition through the
tree with the equivalence check and early sign-off (``flow-r15``). In one
step in series, the function checks took 23 min of an earlier clean-clone
run of 28 min 51 s. The steps of the clean clone of e51a2f5::

   elaborate: PASS (11 s)
   r15-sources: PASS (1 s)
   function-top: PASS (901 s)
   function-eco: PASS (1084 s)
   function-plane: PASS (1009 s)
   function-r13: PASS (1099 s)
   function-r14: PASS (406 s)
   function-wide: PASS (1154 s)
   function-r15-bench: PASS (1709 s)
   function-r15-plane: PASS (961 s)
   function-r15-top: PASS (1153 s)
   flow-plane: PASS (141 s)
   flow-top: PASS (98 s)
   layout-eco: PASS (24 s)
   flow-wide: PASS (103 s)
   flow-r15: PASS (101 s)
   scan-and-reset: PASS (27 s)

Not run or open
---------------

* The mutation check's proofs of mutants 11 and 19 stay undecided, so
  both count as survivors; the check passes with them.
* The sign-off weighs each SRAM state by the product of its pins' duties,
  which reads release 1.5's read states low. By counted cycles both levels
  still save over 25% (an estimate).
* ``make power-cycles-r15`` stops on the release 1.3 top's power run when
  the release 1.3 partition's sign-off report is of a power run alone: that
  run's instance table then lists no partition power. The release 1.5
  figures were made with the same script on the release 1.5 runs alone.
* The cycle count prices RTL activity with the typical Liberty. It was not
  checked against a simulation of the routed netlist.
* The activity comes from a simulation without cell delays, so glitch
  power is left out at every stage, as in the sign-off.
* A unit's share of the unnamed logic cells is read from their
  connections, not from the RTL.
