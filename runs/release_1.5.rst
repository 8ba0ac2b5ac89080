Release 1.5: power recovery of the 115 MHz product
==================================================

Release 1.5 lays release 1.3's product out again for at least 10% less
power, at release 1.3's clock, outlines and pins, from release 1.3's RTL
with the release 1.5 patch (clock gates on the window, each matcher stage,
the pulse generator's read and code stages, the trapping and framer
registers, and each SRAM's inputs held at zero while idle). Its goals are
9.85 mW for the partition and 42.76 mW for the top. Power is the figure of
the sign-off's ``power`` check: the locked workload's activity on the
routed, extracted layout at the typical corner.

Power before and after
----------------------

=========  ============  ============  ===========  ==========
Level      Release 1.3   Release 1.5   Change       Goal (1.5)
=========  ============  ============  ===========  ==========
partition  10.946 mW     8.618 mW      -21.3%       <= 9.85 mW
top        47.521 mW     37.992 mW     -20.1%       <= 42.76 mW
=========  ============  ============  ===========  ==========

Each figure is the ``--only power`` run of its level (``build/<level>/so_power``):

=================  =========  =================================  ========  ==================================
Run                Figure     Checkout                           DEF       Partition report
=================  =========  =================================  ========  ==================================
``eet_plane_r13``  10.946 mW  main, f909efa                      5a913cf4  --
``tumut_eet_r13``  47.521 mW  main, 66da0dd                      32cfa42a  2ac67670 (``eet_plane_r13``)
``eet_plane_r15``  8.618 mW   main, 1a1a8d8                      d4dc6931  --
``tumut_eet_r15``  37.992 mW  main, 35a8ac0                      b5197b81  ``eet_plane_r15`` --release
=================  =========  =================================  ========  ==================================

The DEF column is the SHA-256 prefix of the routed DEF that each run
read. The release 1.5 runs are of the release layouts: the partition as
signed off with ``--release`` at 1a1a8d8 (8.618 mW, the same figure), and
the top on that partition's sign-off report, at 35a8ac0. The first release 1.3 top run
ended without a figure, because the partition's sign-off report did not
exist yet ("macro.report: there is no file
build/eet_plane_r13/signoff/report.json"); the run above was made after
it. An earlier release 1.5 layout, with the tree's register clock slew at
0.10 ns, gave 8.885 mW and 38.787 mW.

Partition breakdown
-------------------

``make power-breakdown-r13 power-breakdown-r15``; the tables and how
they are made are in the checks guide, "Power breakdown". Every table adds
up to its run's figure to 0.001%.

=================================  ============  ============  ==========
Group (report_power's rule)        1.3 (mW)      1.5 (mW)      Change
=================================  ============  ============  ==========
clock: tree buffers, clock gates   2.510         2.587         +0.077
sequential                         3.951         3.391         -0.560
of which register clock pins       3.684         3.089         -0.595
combinational                      1.024         0.999         -0.025
macro (three SRAMs)                3.461         1.641         -1.820
total                              10.946        8.618         -2.328
=================================  ============  ============  ==========

=================  ============  ============  ==========
Unit               1.3 (mW)      1.5 (mW)      Change
=================  ============  ============  ==========
u_line_store       4.229         2.366         -1.863
u_matcher          3.303         2.881         -0.422
u_window           0.450         0.401         -0.049
u_pulse_generator  0.371         0.347         -0.024
eet_plane          0.149         0.149         0
u_registers        0.008         0.007         -0.001
clock tree         2.370         2.405         +0.035
spares             0.063         0.060         -0.003
=================  ============  ============  ==========

The new gates open in 80% of the workload's cycles (each matcher stage,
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

=================================  ============  ============  ==========
Top's own cells                    1.3 (mW)      1.5 (mW)      Change
=================================  ============  ============  ==========
clock: tree buffers, clock gates   1.453         1.488         +0.035
sequential                         2.138         1.877         -0.261
combinational                      0.146         0.155         +0.009
partitions (4 x the partition)     43.784        34.473        -9.311
total                              47.521        37.992        -9.529
=================================  ============  ============  ==========

The trapping's input and result gates and the framer's output gate open in
74% of the cycles and hold 225 registers. The ungated core clock keeps 162
registers against 389, and its registers and tree fall from 3.100 to
1.661 mW. Of the units, the trapping falls from 0.766 to 0.600 mW and the
framer from 0.313 to 0.247 mW. The top's own cells take 3.519 mW, 5.8% below
release 1.3's 3.737 mW and above the 3.36 mW that the goal's derivation
leaves them with the partitions at their goal; the partitions' margin
covers it.

Layout estimates
----------------

``make power-estimate-r13 power-estimate-r15``: OpenROAD's report_power on
the flow's databases with the flow's parasitics and the run's activity,
against the run's figure in the level's own cells (the top's partitions
apart). Each run and the flow's results share their routed DEF.

==================================  ============  ============  ============  ============
Stage, parasitics                   Partition     Partition     Top 1.3       Top 1.5
                                    1.3           1.5
==================================  ============  ============  ============  ============
sign-off, own cells                 10.946 mW     8.618 mW      3.737 mW      3.519 mW
placed, placement estimate          --            +27.0%        --            -17.5%
after the tree, placement estimate  --            +1.4%         --            -0.3%
globally routed, global routing     --            -0.9%         --            +0.2%
routed, placement estimate          +0.9%         +1.4%         +3.4%         +3.1%
routed, the flow's own SPEF         +0.3%         +0.4%         -0.4%         -0.3%
==================================  ============  ============  ============  ============

From the tree on, the estimate stays within 1.5% of the sign-off at the
partition and within 3.4% at the top, so an idea can be judged there.
Before the tree the partition reads 23 to 27% high, nearly all of it in the
registers' internal power (7.225 against 3.314 mW after the tree), where
each clock still reaches its registers as one unbuffered net, and the top
reads 12% low. The release 1.5 top's earlier stages are those of its base
layout, before the spare clusters. Release 1.3's partition is a metal edit
of release 1.2's layout, and its top is release 1.2's, so neither has
earlier stages of its own. The layout tool's own report_power reads 16 to
22% low from the tree on, and 17.0% low on the partition run's own DEF and
SPEF, and is not used for judging.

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

=========  ============  ============  ==========  ============  ============
Level      1.3 (mW)      1.5 (mW)      Change      Goal (1.5)    90% of 1.3
                                                                 counted
=========  ============  ============  ==========  ============  ============
partition  11.567        10.872        -6.0%       9.85          10.410
top        50.050        47.023        -6.0%       42.76         45.045
=========  ============  ============  ==========  ============  ============

The top's figure is its run less four times the partition's SRAM rows,
plus the twelve counted SRAMs, each partition with its own counts (bank
0's pins draw 45.6 to 51.9 uW). By counted cycles release 1.5 saves
0.695 mW in the partition: 0.508 mW in the cells other than the SRAMs, as
the sign-off gives them, and 0.187 mW in the SRAMs. Neither level reaches
the 10% saving, and ``make power-cycles-r15`` ends with::

   power-cycles: eet_plane_r15 11.567 -> 10.872 mW (estimate), -6.0% against -10%: FAIL
   power-cycles: tumut_eet_r15 50.050 -> 47.023 mW (estimate), -6.0% against -10%: FAIL

With the clock slew of 0.10 ns the counted figures were 11.139 mW (-3.7%)
and 47.819 mW (-4.5%).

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
=================================================  ==========  ===========================================

The tree's buffer distance gained 0.137 mW and the looser clock slew
0.267 mW (sign-off's typical clock slew 86.5 ps against its limit of
150 ps, setup +0.416 ns, hold +0.074 ns). A slew of 0.20 ns gained less,
and 450 um nothing, and both left a clock trunk wire below Metal4, so
release 1.5 keeps 0.15 ns and 300 um. By the unit table the gates and the
held SRAM inputs gave the rest: the line store 1.86 mW (most of it the
SRAM state weighting above), the matcher 0.41 mW, the window 0.05 mW, and
at the top the trapping and the framer 0.24 mW. No cell was sized down
beyond the flow's own repair.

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
==============================  ===============================  ===================================================

The project's own checks on the release layouts (partition d4dc6931, top
b5197b81):

=====================================  ===========================================================
Check                                  Result
=====================================  ===========================================================
flat timing, both modes, slow and      setup +0.416 ns (func slow), hold +0.072 ns (fast), PASS
fast (``make checks-top-r15``)
insertion delay                        3.349 ns at the slow corner, partition pins 0.53 to 0.57 ns,
                                       2.35 ns inside each partition, PASS
floorplan check, partition             FAIL: 51.5% routed in 112 rows, 111 rows are nearer to 52%;
(``make checks-plane-r15``)            outline, SRAMs, keep-outs, pins, layers and chains pass
floorplan check, top                   PASS: 3,024 x 1,890 um, channels 22.68 um, pins, chains
rule report on both inputs             0 violations at both levels (``make rules-inputs-r15``)
scan shift, reset X                    PASS at both levels (4 partition chains of 558, 558, 558 and
                                       557 flops, 20 top chains)
spare reach                            partition 35 clusters, worst 133.8 um; top 8 clusters, worst
                                       287.0 um, PASS
reserved tracks in the abstracts       1,124 of 1,124 and 256 of 256 open, PASS
hand-off timing                        WNS within 0.5 ps, every endpoint within 3.2 ps, PASS
activity check                         PASS on the RTL; fails on 7 damaged copies (``make
                                       test-r15-activity``)
pin comparison with release 1.3        PASS: every pin the same; fails on a moved and a renamed pin
=====================================  ===========================================================

CI
--

``.ci/run`` on a clean clone of fba6ac7, with an empty ``HOME``, passed
17 steps in 21 min 19 s of wall time, while the release 1.5 top's
``--record`` run went on beside it on the same machine. Release 1.5 adds
three function steps side by side (its benches and activity check, and
both levels' function checks with mutants) and its partition through the
tree with the equivalence check and early sign-off (``flow-r15``). In one
step in series, the function checks took 23 min of an earlier clean-clone
run of 28 min 51 s. The steps::

   elaborate: PASS (7 s)
   r15-sources: PASS (0 s)
   function-top: PASS (629 s)
   function-eco: PASS (720 s)
   function-plane: PASS (625 s)
   function-r13: PASS (686 s)
   function-r14: PASS (250 s)
   function-wide: PASS (733 s)
   function-r15-bench: PASS (976 s)
   function-r15-plane: PASS (521 s)
   function-r15-top: PASS (725 s)
   flow-plane: PASS (80 s)
   flow-top: PASS (60 s)
   layout-eco: PASS (17 s)
   flow-wide: PASS (60 s)
   flow-r15: PASS (62 s)
   scan-and-reset: PASS (17 s)

Not run or open
---------------

* By counted SRAM cycles neither level saves 10%, and ``make
  power-cycles-r15`` fails. The sign-off's figure is unchanged by the count
  and meets both goals.
* The cycle count prices RTL activity with the typical Liberty. It was not
  checked against a simulation of the routed netlist.
* The activity comes from a simulation without cell delays, so glitch
  power is left out at every stage, as in the sign-off.
* A unit's share of the unnamed logic cells is read from their
  connections, not from the RTL.
