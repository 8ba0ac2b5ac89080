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

Each figure is the ``--only power`` run of its level, in the main
checkout at f909efa (``git log -1``, with uncommitted changes to the
Makefile). The runs were read as they stand in the build folder.

=============  ===========  =============  ====================  =========================================
Level          Release 1.3  Release 1.5    Goal (1.5)            Runs
=============  ===========  =============  ====================  =========================================
partition      10.946 mW    8.885 mW       <= 9.85 mW            ``eet_plane_r13/so_power`` (DEF
                                           (-18.8%)              5a913cf4), ``eet_plane_r15/so_power``
                                                                 (DEF 6e43c215)
top            no figure    not yet run    <= 42.76 mW           ``tumut_eet_r13/so_power`` (DEF
                                                                 32cfa42a), ``tumut_eet_r15/so_power``
=============  ===========  =============  ====================  =========================================

The release 1.3 top's power run ended without a figure: the check adds
each partition's figure from the partition's whole sign-off report, and
there was none in the build folder when it ran ("macro.report: there is no
file build/eet_plane_r13/signoff/report.json"). Its instance table holds
3.737 mW in the top's own cells, and with four times the partition's
10.946 mW that makes 47.521 mW, the 47.52 mW of the release 1.3 record.
The breakdown of that top fails on the missing figure, as it must.

Partition breakdown
-------------------

``make power-breakdown-r13 power-breakdown-r15`` on the two partition runs
(the tables and how they are made are in the checks guide, "Power
breakdown"). Every table adds up to its run's figure to 0.001%.

=================================  ============  ============  ==========
Group (report_power's rule)        1.3 (mW)      1.5 (mW)      Change
=================================  ============  ============  ==========
clock: tree buffers, clock gates   2.510         2.833         +0.323
sequential                         3.951         3.408         -0.543
of which register clock pins       3.684         3.106         -0.578
combinational                      1.024         1.003         -0.021
macro (three SRAMs)                3.461         1.641         -1.820
total                              10.946        8.885         -2.061
=================================  ============  ============  ==========

=================  ============  ============  ==========
Unit               1.3 (mW)      1.5 (mW)      Change
=================  ============  ============  ==========
u_line_store       4.229         2.371         -1.858
u_matcher          3.303         2.896         -0.407
u_window           0.450         0.402         -0.048
u_pulse_generator  0.371         0.348         -0.023
eet_plane          0.149         0.149         0
u_registers        0.008         0.007         -0.001
clock tree         2.370         2.649         +0.279
spares             0.063         0.060         -0.003
=================  ============  ============  ==========

The new gates open in 80% of the workload's cycles (each matcher stage,
the window's columns, the pulse generator's read and code stages), and the
line store's gates of release 1.3 (bank 0's capture, staging and write
data) in 22 to 23%. The register clock pins
draw 0.578 mW less. The clock tree draws 0.279 mW more, all of it switching
power of its nets (1.803 against 1.320 mW), with 593 buffers against 584:
the release 1.5 tree is built with its buffers 300 um apart, and the gated
subtrees are new.

Nearly nine tenths of the drop is in the line store's SRAMs:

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
0.4485). Weighed by those cycles instead of by the product, bank 0's
``A_CLK`` would draw 3.870 mW in release 1.3 and 3.848 mW in release 1.5
(an estimate by hand from the Liberty's energies, not a run). The sign-off's
figure keeps the product, and the release 1.5 figure meets its goal by it.
Weighed by the cycles, the partition would draw about 11.62 against
11.14 mW, 4% less.

Layout estimates
----------------

``make power-estimate-r13 power-estimate-r15`` on the flow's databases,
with the run's activity, against the run's figure:

==================================  ==============  =============  ==============  =============
Stage, parasitics                   1.3 estimate    offset         1.5 estimate    offset
==================================  ==============  =============  ==============  =============
placed, placement estimate          --              --             10.941 mW       +23.1%
after the tree, placement estimate  --              --             8.999 mW        +1.3%
globally routed, global routing     --              --             8.762 mW        -1.4%
routed, placement estimate          11.044 mW       +0.9%          8.999 mW        +1.3%
routed, the flow's own SPEF         10.978 mW       +0.3%          8.918 mW        +0.4%
==================================  ==============  =============  ==============  =============

From the tree on, OpenROAD's report_power on the flow's wires stays within
1.5% of the sign-off, so an idea can be judged there. Before the tree it
reads 23% high, nearly all of it in the registers' internal power (7.225
against 3.314 mW after the tree): each clock still reaches its registers
as one unbuffered net. Release 1.3's partition is a metal edit of release 1.2's
routed layout and has no earlier stages of its own. The layout tool's own
report_power reads 12 to 18% low on the same databases (17.0% low on the
run's own DEF and SPEF), and is not used for judging.

Release 1.3's top has only its routed database: the estimate gives
3.865 mW in the top's own cells on the placement estimate (+3.4%) and
3.721 mW on the flow's SPEF (-0.4%) against the instance table's 3.737 mW.

Not run or open
---------------

* The release 1.5 top's power run has not been read yet, and the release
  1.3 top's run has no figure; both tops' tables wait for those runs.
* The SRAM's read states weighed by duty products (above) are an estimate
  by hand and change no check.
* The activity comes from a simulation without cell delays, so glitch
  power is left out at every stage, as in the sign-off.
