Releases
========

Release 1.2
-----------

Release 1.2's release runs, its own checks and its hand-off checks are in
the run record *Release 1.2: spare cells* (``release_1.2.rst``).

Release 1.1
-----------

Release 1.1 is commit 09aac56: the release 1.0 partition and top, the ECO of
the reserved-word flag on the routed top (run record *Release 1.1: reserved
configuration words*), and the hand-off views of the ECO'd top.

A clean clone of commit 2e301f4, placed beside the project's checkout so
that ``lock`` compared the locked limits, ran ``make signoff
SIGNOFF_FLAGS=--release`` from an empty ``build/`` on six threads. It
rebuilt both release 1.0 levels from the RTL, byte for byte the release
layouts (routed DEF SHA-256 be6c5a5e for the partition, ec689e69 for the
top), made the ECO (routed DEF 4e2e70d9, the same as in the checkout) and
ran the three whole sign-offs with the release bars in 1 h 50 min:

.. code-block:: text

   SIGNOFF PASS eet_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tumut_eet: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tumut_eet_eco: 32 passed; not applicable: rebuilt, faults

Each run checked ``lock``, ``goals`` and ``record``, both tops' ``levels``
found the partition's run passed on the same GDS and RTL, and the ECO's
``frozen`` check held ports, pins, pin order, outline, clock tree and
placement against the release 1.0 top (28 cells added, 0 removed, resized or
moved, 92 nets rerouted; goals at most 45 added and none moved).

The command then ran the project's own checks on the ECO'd top and its
hand-off targets. ``make test-handoff`` failed there: its input test named
the release 1.0 top's DEF as the recorded one, which the ECO's record does
not hold. Commit 09aac56 takes the DEF that it is given; ``make
handoff-eco`` and the remaining partition checks then passed in the same
clone. Nothing that sign-off reads changed after 2e301f4.

=====================================  ==================================================
Own check on the ECO'd top             Result
=====================================  ==================================================
floorplan and rule reports             pass; rules 0, 0, 0 (115 trunk nets, 1,636 padded
                                       cells, 4,698 tracks); partition 0, 0, 0
flat timing                            setup +0.628 ns, hold +0.025 ns (fast corner, the
                                       scan path into ``u_decoder.address[14]``)
insertion delay                        latest 2.714 ns; partition pins 0.340 to 0.366 ns
scan shift, 20 and 4 chains            no mismatch
reset X check                          no unknown control output at the patched RTL and
                                       on both netlists
patch generator on bad netlists        refused both, gave the patch on the real ones
reserved tracks in the abstracts       1,124 of 1,124 (top), 256 of 256 (partition)
hand-off timing                        every endpoint within 1.3 ps of sign-off, slow and
                                       fast, both modes (table below)
=====================================  ==================================================

.. include:: handoff_timing.rst

The Liberty views of the ECO'd top follow it as those of release 1.0 did,
and every port arc is within 1.6 ps of release 1.0's.

.. include:: model_compare.rst

Release 1.0
-----------

Release 1.0 is commit 9f46eb5: the 114-row partition, the top re-closed on
its views, the hand-off views and their checks, and the figures recorded in
``signoff.csv``.

Runs
~~~~

The release runs were made in the project's checkout, from commit 6bc296e,
with ``make signoff SIGNOFF_FLAGS=--release`` on six threads. Commit
9f46eb5 landed while the sign-off ran, and changes only the hand-off
scripts that the own checks at its end used. The checkout's build was
up to date, so the command ran the whole sign-off of each level with the
release bars, then the project's own checks on the routed databases and
every hand-off view, in 52 minutes:

.. code-block:: text

   SIGNOFF PASS eet_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tumut_eet: 31 passed; not applicable: frozen, rebuilt, faults

Both runs checked ``lock`` (the limits files against the locked ones),
``goals`` (die areas and the top's aspect ratio) and ``record`` (the
figures of ``signoff.csv``), and the top's ``levels`` check found the
partition's run passed on the same GDS and RTL. Commit 9f46eb5 and the
document commits after it change nothing that sign-off reads.

A clean clone of commit 71e0aad, with an empty ``build/``, ran the same
command before. It rebuilt both levels from the RTL to GDS, byte for byte
the layouts of the checkout (routed DEF SHA-256 be6c5a5e for the
partition, ec689e69 for the top). The partition passed with the release
bars. The top passed every check but ``record``, because
``runs/signoff.csv`` lacked the aspect-ratio figure of the new goal, which
commit 6bc296e recorded:

.. code-block:: text

   SIGNOFF PASS eet_plane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  record       17 of 18 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
   SIGNOFF FAIL tumut_eet (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The clone lies outside the folder that holds the locked limits, so its
``lock`` check had nothing to compare there. The own checks then ran in the
clone on its layouts. There ``make test-handoff`` failed at first: its
missing-reference case named a register of the earlier layout, and, once
that was mended, its wrong-reference case still passed. The hand-off check
compared the worst slack alone, which no stream port path sets, and the
case's failure pattern held a ``|`` that split its settings. Commit 9f46eb5
makes the check compare the slack of every endpoint as well, counts the bad
case's stream budgets from the clock port, and makes the hand-off netlists
keep the antenna diodes, without which 275 endpoints of the reset paths
into the partitions read up to 38 ps better than sign-off. With these
scripts every own check passed in the clone and in the checkout.

A second clean clone, of commit 4e2496f (the release with its first
records), repeated the whole command in 55 minutes with nothing built
before. It rebuilt the same two layouts byte for byte, and every check
passed:

.. code-block:: text

   SIGNOFF PASS eet_plane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tumut_eet: 30 passed; not applicable: lock, frozen, rebuilt, faults

The own checks there gave the figures below again, the hand-off timing
check included. Its ``lock`` is N/A for the reason above.

CI (``.ci/run`` on clean clones) passed its six steps at commit 71e0aad in
10 minutes 34 seconds and at commit 4e2496f in 9 minutes 46 seconds.

Figures
~~~~~~~

=============================  ==================  ==================
Figure                         ``eet_plane``       ``tumut_eet``
=============================  ==================  ==================
die (um)                       2403.36 x 430.92    3024.00 x 1890.00
die area (um²)                 1,035,656           5,715,360
cells, synthesis               15,573              2,952
cells, routed                  19,027              4,388
cell area (um²)                295,061             99,652
utilization, core less macros  52.4 %              --
setup WNS, func slow (ns)      +0.629              +1.653
hold WNS, func fast (ns)       +0.061              +0.099
setup WNS, shift slow (ns)     +30.995             +5.014
hold WNS, shift fast (ns)      +0.061              +0.099
mean clock arrival, slow (ns)  1.951               2.531 (clk_core),
                                                   0.736 (clk_stream)
static IR drop, VDD / VSS      0.15 % / 0.13 %     0.14 % / 0.13 %
power, workload (mW)           10.81               46.86 (partitions
                                                   from their runs)
DRC, LVS, antennas             0, pass, 0          0, pass, 0
=============================  ==================  ==================

The top's IR drop and power take the partitions as their own runs give
them, so at the top they are estimates. Top and partition drops add to
0.29 % on VDD and 0.26 % on VSS, against 3 %.

Own checks
~~~~~~~~~~

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
flat timing, func slow setup           +0.628 ns at the matcher's first stage
flat timing, func fast hold            +0.026 ns at ``u_decoder.address[14]`` from
                                       ``scan_in[16]``
flat timing, shift                     setup +5.014 ns, hold +0.026 ns
insertion delay                        latest ``clk_core`` register 2.714 ns (limit 5.1),
                                       partition pins 0.340 to 0.366 ns (budget 1.8)
floorplan, routed top                  pass: channels 22.68 um, TopMetal2 lines at most
                                       4.00 um wide, 20 chains
rule report                            0 violations of each rule at both levels
abstracts                              tracks open: 1,124 of 1,124 (top), 256 of 256
                                       (partition)
scan shift                             20 chains at the top, 4 in the partition, no
                                       mismatch
reset X check                          no unknown control output at RTL and on both
                                       netlists
=====================================  ==================================================

The flat hold figure is a port path: ``scan_in[16]`` has a minimum input
delay of 0 from the mean clock arrival. Flat timing, which sees the
partitions' registers too, counts it from 0.917 ns at the fast corner,
where the top's sign-off counts it from 1.048 ns, the mean over the top's
own registers, and reads the same path at +0.104 ns.

Hand-off timing
~~~~~~~~~~~~~~~

.. include:: handoff_timing_1.0.rst

Liberty views against the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: model_compare_1.0.rst

Not checked
~~~~~~~~~~~

Metal density (no fill is laid), the inside of the kit's SRAMs, glitch
power, and the typical corner in the hand-off timing check.
