Tumut-EET releases
==================

Tumut-EET is built on IHP SG13G2 as one top level, ``tumut_eet``, that holds
four copies of the hardened partition ``eet_plane``, one per toner plane.
Releases 1.0 to 1.3 run ``clk_core`` at 115 MHz (8.695 ns), and release 1.4
is the 135 MHz grade of release 1.3. The two current grades are release 1.3
and release 1.4. Release 2.0 is the wide-format derivative of release 1.4's
function at 115 MHz. The README's table gives the targets and results of
all three.

=======  =======  ===========================================================  ======================
Release  Commit   Change                                                       Make target
=======  =======  ===========================================================  ======================
1.5      fe84117  the 115 MHz product laid out again for power: clock gates,   ``make signoff-1.5``
                  value-driven gates, idle SRAM inputs held still, a new tree  (and ``make signoff``)
2.0      166ac38  wide-format derivative: lines up to 16,376 pixels, two       ``make signoff-2.0``
                  1024x64 SRAMs per partition, new outlines at both levels     (and ``make signoff``)
1.4      2d7df63  135 MHz grade, the line store reads the SRAM a cycle         ``make signoff``
                  earlier, the partition is laid out again
1.3      56472f4  isolated-dot rule, in the partition's metal layers alone     ``make signoff-1.3``
1.2      dae8b4a  spare-cell clusters in both levels, no change of function    ``make signoff-1.2``
1.1      09aac56  a reserved configuration word that is not zero sets          ``make signoff-1.1``
                  ``status_config_error``, an ECO on the routed top
1.0      9f46eb5  first release (sign-off inputs of 6bc296e)                   ``make signoff-1.0``
=======  =======  ===========================================================  ======================

Each release after 1.0 starts from routed layouts of the releases before
it, and its make target builds them again as starts. The section of each
release says which runs rebuilt them byte for byte. Their routed DEFs have
these SHA-256:

=============================  ==================
Start                          Routed DEF SHA-256
=============================  ==================
release 1.0 partition          be6c5a5e
release 1.0 top                ec689e69
release 1.1 top (the ECO)      4e2e70d9
release 1.2 partition          6325b895
release 1.2 top                32cfa42a
release 1.3 partition          5a913cf4
=============================  ==================

Release 1.5: power recovery
---------------------------

Release 1.5 is release 1.3's 115 MHz product laid out again for lower
power, with release 1.3's function, ports, pins, outlines, clocks, modes
and targets. It adds clock gates on the window, the matcher's stages, the
pulse generator's read and code stages, the trapping and the framer, opens
the matcher's and pulse generator's gates only in cycles that bring their
registers a new value, holds each idle SRAM's inputs still, and builds the
partition's clock tree with buffers 300 um apart and a register clock slew
of 0.15 ns. The RTL change is one patch on release 1.3's
(``eco/release_1.5/rtl.patch``), and every output equals release 1.3's in
every core cycle of every locked run (``make compare-r15-outputs``).

By the sign-off's power check the partition takes 6.23 mW against release
1.3's 10.95 mW and the top 28.18 mW against 47.52 mW, within the goals of
9.85 mW and 42.76 mW. The sign-off weighs each SRAM state by the product of
its pins' duties, which reads release 1.5's read cycles low; with the
states counted by cycle (``make power-cycles-r15``, an estimate) the
partition takes 8.48 mW and the top 37.21 mW, 26.7% and 25.6% below
release 1.3's counted figures. Both levels pass the sign-off with the
release bars from a clean clone of fe84117 (``eet_plane_r15`` 32 passed,
``tumut_eet_r15`` 33 passed), and ``make signoff-1.5`` passed every step
in that run. The whole ``make signoff SIGNOFF_FLAGS=--release`` of that
clone, with an empty build folder, ended "signoff: every step passed" in
4 h 18 min, with releases 1.4 and 2.0 signed off again (``eet_plane_r14``
33 passed, ``tumut_eet_r14`` 32, ``eet_plane_wide`` 32, ``tumut_eet_wide``
32), so fe84117 is the release 1.5 commit. The README lists what is open.

``make signoff-1.5`` builds release 1.5 alone: release 1.3's levels as the
pin comparison's reference, both release 1.5 levels with their spare lists
and sign-off, the benches, output comparison, activity check, own checks,
pin comparison and hand-off views. ``make signoff`` ends with it. It is
specified in *Tumut-EET specification*, section Release 1.5: power
recovery, and what it changes for your chip is in *Tumut-EET integration
notes*, section Release 1.5. The review of its plan is in *Tumut-EET design
review*, section Review of release 1.5.

Release 2.0: the wide-format derivative
---------------------------------------

Release 2.0 is the wide-format derivative for lines of up to 16,376
pixels, with two 1024x64 SRAMs in each partition, at the 115 MHz targets
in new outlines. Release 2.0 is commit 166ac38. Both levels passed sign-off
with ``--record`` (``eet_plane_wide`` 31 passed at checkout 3c731d4,
``tumut_eet_wide`` 31 passed at 38e998e) and with ``--release`` (32 passed
each, at f75236d and e1b5314) in the project checkout.

The release run, ``make signoff SIGNOFF_FLAGS=--release``, ran whole in
151 minutes from a clean clone of 166ac38 with an empty build folder. It
rebuilt every start of the table above and release 1.4's partition
(050e6016) byte for byte, signed off release 1.4 again (``eet_plane_r14``
33 passed, ``tumut_eet_r14`` 32 passed), ran the A_DOUT endpoint check,
laid out release 2.0 (routed DEF SHA-256: partition 4098d654, top
204e82e1, the same as in the project checkout) and signed off both of its
levels (``eet_plane_wide`` 32 passed, ``tumut_eet_wide`` 32 passed). It
ended with "signoff: every step passed" after both releases' own checks,
benches with the line store checker, and hand-off views and checks. Later
commits change documents and records. The figures are in the README's
table and in ``runs/release_2.0.rst``.

The pictures ``runs/eet_plane_wide_routed.png`` and
``runs/tumut_eet_wide_routed.png`` show the routed partition and top of the
release run, drawn from their DEFs (SHA-256 4098d654 and 204e82e1) with the
SRAMs and partitions outlined and labelled and the cells coloured by unit.
``make picture-plane-wide`` and ``make picture-top-wide`` draw them again
from the layouts of ``make layout-plane-wide`` and ``make layout-top-wide``,
and refuse a DEF of any other hash.

It is specified in *Tumut-EET specification*, section Release 2.0: the
wide-format derivative, and what it changes for your chip is in *Tumut-EET
integration notes*, section Release 2.0. The review of its plan, with the
rows still open, is in *Tumut-EET design review*, section Review of release
2.0.

Release 1.4: the 135 MHz grade
------------------------------

Release 1.4 is commit 2d7df63, the 135 MHz grade for a 70-page engine of the
same family. Its function, outlines, ports, pins, pin order, reserved tracks
and latency in core cycles (four line periods and 12) are release 1.3's.
``clk_core`` runs at 7.407 ns with the locked setup uncertainty of 0.261 ns.
The SRAM's clock-to-output leaves too little of one cycle, so the line store
reads the SRAM a cycle earlier and captures its data two edges later, with
no access in between. This is one RTL patch (*Release 1.1 ECO*, section
Release 1.4: the 135 MHz grade), and every output equals release 1.3's in
every core cycle of every bench run.

The partition is laid out again at the grade's clock in its released
outline, 52.0% utilized with all 35 spare clusters. The top's own layout is
release 1.3's, byte for byte, with the new partition (run record *Release
1.4: the 135 MHz grade*). The crossings and reset inputs are bounded at
7.4 ns. If you time the whole block flat, you need the flat-only constraints
``constraints/tumut_eet/flat_func_135.sdc``. The grade is specified in
*Tumut-EET specification*, section Release 1.4: the 135 MHz grade, and what
it changes for your chip is in *Tumut-EET integration notes*, section
Release 1.4.

Sign-off
~~~~~~~~

Release 1.4 passes the whole sign-off in both modes at the slow, typical and
fast corners. Two configurations sign it off:

* ``signoff/eet_plane_r14.toml`` holds the partition's ports, pins, pin order
  and outline frozen against the routed release 1.3 partition. It sets the
  goals of the grade (period at most 7.407 ns, setup at least +0.30 ns, hold
  not negative, power at most 13.23 mW) and holds four faults of the
  line-store schedule.
* ``signoff/tumut_eet_r14.toml`` times release 1.3's routed top at the
  grade's clock with the release 1.4 partition's views, with goals on
  period, setup, hold and power (at most 57.46 mW). It has no frozen check,
  since the top's DEF is held by its hash.

=================  =============================================  ============  ======  ================================
Configuration      Run                                            Verdict       Passed  Not applicable
=================  =============================================  ============  ======  ================================
``eet_plane_r14``  ``--record``, project checkout at b45df9f      SIGNOFF PASS  32      ``levels``
``tumut_eet_r14``  ``--record``, project checkout at b45df9f      SIGNOFF PASS  31      ``frozen``, ``faults``
``eet_plane_r14``  ``--release``, clean clone of 2d7df63          SIGNOFF PASS  33      ``levels``
``tumut_eet_r14``  ``--release``, clean clone of 2d7df63          SIGNOFF PASS  32      ``frozen``, ``faults``
=================  =============================================  ============  ======  ================================

The release run, ``make signoff SIGNOFF_FLAGS=--release``, ran whole in
75 minutes from a clean clone of 2d7df63 with an empty build folder. It
rebuilt every start in the table above byte for byte, laid out the release
1.4 partition as in the project checkout (routed DEF SHA-256 050e6016) and
signed off both levels. It ended with "signoff: every step passed" after
the project's own checks, the benches with the line store checker, and the
hand-off views and checks. Later commits add a test target (``make
test-r14-period-goal``), put the flow settings into the partition's
floorplan key, which changes no clean build, and change documents and
records.

Own checks
~~~~~~~~~~

Release 1.4's own checks pass on its databases:

* flat timing in both modes at both corners with the flat-only constraints
  (setup +0.672 ns, hold +0.034 ns),
* insertion delay (2.749 ns),
* the floorplan check (52.0%, channels 22.68 um),
* the rule report on both inputs of both levels (0, 0, 0),
* scan shift through all twenty chains, and the reset X check,
* the spare report (worst 130.7 um, all free),
* 1,124 and 256 reserved tracks open in the abstracts,
* the trial's floorplan check with the planned spare area.

The targets are ``make checks-plane-r14``, ``make check-trial-r14``, ``make
checks-top-r14``, ``make rules-inputs-r14``, ``make spares-plane-r14`` and
``make handoff-top-r14``. Both benches pass every run with the line store
checker at 7.407 and 8.695 ns, with latency 4P + 12 and spread 0, and every
output equals release 1.3's in every cycle (``make test-r14-bench``,
``make compare-r14-outputs``).

Weaknesses
~~~~~~~~~~

The line store checker is bound beside the benches. Sign-off's design check
does not allow that in the design's own bench, so the checker runs in the
project's test and in the partition's extra bench. Sign-off's mutant runs
rebuild the RTL flat, where the bind finds no line store, so there the
mutant that reads group 1 at the head of a one-group line survives (its data
reaches only masked pixels). The project's fault ``r14_read_beyond_line``
shows the checker catching it. The checker does not prove that every path
through ``A_DOUT`` ends at a capture register.

Power is a typical-corner estimate without glitch power.

Release 1.3: isolated dots
--------------------------

Release 1.3 is commit 56472f4, the 115 MHz grade, and stays buildable with
``make signoff-1.3``. It adds the isolated-dot rule to the partition's pulse
generator (``ISOLATED_DOT``, bit 16 of ``NO_MATCH_CODE``, *Tumut-EET
interface*, section Isolated dots). With the bit set, a set pixel whose 3x3
density is 1 prints as a full pixel.

The change is made in the metal layers alone on the routed release 1.2
partition, on 16 of its spare cells and one spare clock gate. Every cell,
fill included, stays where release 1.2 put it. Only Via1, Metal2, Via2,
Metal3, Via3 and Metal4 change, so a chip built on release 1.2's base masks
takes release 1.3 with six new masks (run record *Release 1.3: isolated dots
in metal*). All four partitions take the change, and the top's own layout is
release 1.2's as released. The RTL, model and partition bench change by
patches (*Release 1.1 ECO*, section Release 1.3: isolated dots). The locked
benches, cases and the release 1.1 patch are unchanged. What the release
changes for your chip is in *Tumut-EET integration notes*, section
Release 1.3.

Sign-off
~~~~~~~~

The release run, ``make signoff SIGNOFF_FLAGS=--release`` (now ``make
signoff-1.3``), ran whole from a clean clone of 56472f4 with an empty build
folder. It rebuilt every start of releases 1.0 to 1.2 byte for byte, made
the change (partition DEF 5a913cf4, as in the project checkout) and gave
SIGNOFF PASS for ``eet_plane_r13`` (33 passed). ``tumut_eet_r13`` then had a
frozen check against release 1.2 and passed every other check. A comparison
of a layout with itself can't fail, and the check refused it, so the
verdict was FAIL.

The top's configuration now has no frozen check and no goals on the frozen
figures. The start check holds the top's layout instead, with the routed
DEF's SHA-256 equal to release 1.2's 32cfa42a, and ``make test-start-check``
shows it failing (commit d2ac154, which changes no layout). In the project
checkout the partition was then signed off again on its re-merged GDS, and
the top passed with nothing open:

=================  =================================================  ============  ======  ======================
Configuration      Run                                                Verdict       Passed  Not applicable
=================  =================================================  ============  ======  ======================
``eet_plane_r13``  ``--release``, clean clone of 56472f4              SIGNOFF PASS  33
``tumut_eet_r13``  ``--release``, clean clone of 56472f4              FAIL          --
``eet_plane_r13``  ``--release``, checkout at d2ac154, GDS re-merged  SIGNOFF PASS  33
``tumut_eet_r13``  ``--record``, checkout at 816c98b                  SIGNOFF PASS  31
``tumut_eet_r13``  ``--release``, checkout at 877bc72                 SIGNOFF PASS  32      ``frozen``, ``faults``
=================  =================================================  ============  ======  ======================

Later commits change documents and records only, apart from that
configuration. Release 1.3's two levels pass the whole sign-off with their
release bars, ``tumut_eet_r13`` now with nothing open, and ``tb/pending`` is
empty. The earlier releases' layouts rebuild byte for byte with release
1.3's scripts, as the starts show. ``make signoff-1.2``, ``signoff-1.1`` and
``signoff-1.0`` name their runs, but these were not run whole at
release 1.3.

Own checks
~~~~~~~~~~

Release 1.3's own checks pass on the release 1.3 databases:

* flat timing and insertion delay,
* the floorplan and manufacturability reports on both inputs of both levels,
* the layer-by-layer GDS comparison with release 1.2,
* the changed nets' timing and the spare report,
* the reserved tracks in the abstracts and the hand-off timing check,
* scan shift through all twenty chains, with partition chain 0 one flop
  longer,
* the reset X check with the new register.

Weaknesses
~~~~~~~~~~

The frozen check takes each new Via1's enclosure as a Metal1 change, so it
holds only the layers from Via4 up. The Metal1 mask rests on the project's
GDS comparison, which found it unchanged, and that comparison does not
compare cell names or hierarchy.

The spare lists, the reach report and the scan tracer find registers, clock
gates, ties, buffers and inverters by their Liberty functions, so a renamed
library keeps them working. Spares are still known by their instance names,
and a role's drive strength is not checked. The partition's other 34 spare
flops stand off the scan chains behind clock gates held off. After release
1.3, six spare kinds have a register beyond 150 um of a free spare of that
kind (worst 186.3 um). The partition's spares cost 2.5% of its cell area.

The routing copy holds a patch with two odd sides one 5 nm step wider. The
router's check of the routing copy is read only for the changed nets, and
sign-off's routing and DRC checks judge the spliced layout.

Release 1.2: spare cells
------------------------

Release 1.2 is commit dae8b4a. It puts spare-cell clusters into both levels
for metal-only fixes, inside the released outlines, and changes no
function. The RTL is release 1.0's with release 1.1's patch, and the ports
stay as they are. The partition is laid out again in its release 1.0
outline, ports and pins, and the area for the spares is recovered by
synthesizing its logic at high effort. The top is a change on the routed
release 1.1 top that adds the spares with every start cell in place (run
record *Release 1.2: spare cells*). The spares are specified in *Tumut-EET
specification*, section Release 1.2: spare cells.

In the project checkout, ``signoff run`` with ``--record`` and then with
``--release`` gave SIGNOFF PASS for ``eet_plane_r12`` (release run at
0c80ca5, whose partition inputs dae8b4a keeps) and ``tumut_eet_r12``
(release run at dae8b4a), with nothing open. The project's own checks and
the hand-off checks passed on the same databases. A clean clone of 6763636,
which differs from dae8b4a only in the committed top spare list, rebuilt
both release 1.2 layouts byte for byte in CI (routed DEF SHA-256 6325b895
for the partition, 32cfa42a for the top).

``make signoff`` from a clean checkout, which also rebuilds the release 1.0
and 1.1 starts, was not run whole for release 1.2. With release 1.2's
scripts the release 1.0 partition and top and the release 1.1 ECO rebuild
byte for byte (DEF SHA-256 be6c5a5e, ec689e69, 4e2e70d9), so ``make
signoff-1.0`` and ``make signoff-1.1`` still build those releases. Later
commits change documents only.

Release 1.1: reserved configuration words
-----------------------------------------

Release 1.1 is commit 09aac56. It adds one behaviour to release 1.0. A
configuration word at a reserved address that is not zero sets
``status_config_error`` (*Tumut-EET interface*, section Stream beats). The
change is an ECO of 28 cells on the routed release 1.0 top. The release 1.0
RTL, bench, constraints and scripts are unchanged, and the changes are kept
as patches (*Release 1.1 ECO*). The four partitions are those of
release 1.0.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` (now ``make
signoff-1.1``), from a clean checkout of commit 2e301f4, rebuilt both release
1.0 levels byte for byte and made the ECO. It gave SIGNOFF PASS for
``eet_plane``, ``tumut_eet`` and the ECO's own configuration
``tumut_eet_eco``, with nothing open. It then passed the project's own
checks on the ECO'd top and built its hand-off views, with the hand-off
input test of 09aac56 (run records *Releases* and *Release 1.1: reserved
configuration words*). Later commits change documents only.

Release 1.0
-----------

Release 1.0 is commit 9f46eb5 (sign-off inputs of 6bc296e). Its RTL, bench
and constraints are unchanged in release 1.1. The scripts, whose rule script
now follows the clock through clock gates, rebuild its layouts byte for
byte, so ``make signoff-1.0`` rebuilds and signs off release 1.0 as it was
released, with its own checks and hand-off views in
``build/tumut_eet/results``.

Not checked
-----------

In both grades, metal density is not checked, because no metal fill is
laid. The inside of the kit's SRAMs (black boxes in DRC and LVS), glitch
power and the typical corner in the hand-off timing check are not checked
either (*Tumut-EET integration notes*, section Not checked). The static IR
drop is fed at every supply pin of each level's top layer, as the chip's
grid will feed it.

The mutation check leaves two survivors of the top's bench (the ready
synchronizer's first stage and the SRAM gating by ``test_mode``) and two of
the partition's (SRAM read enable during writes, ``line_start_in`` reset),
within its bars. *Testbenches* gives the reason for each. No mutant of the
default draw falls on the release 1.3 lines. The four faults of the release
1.3 configuration stand for the rule's likely errors, and the lines are
covered. The partition's own bench catches the lost reset of
``NO_MATCH_CODE`` and the reset value of ``ISOLATED_DOT``. It is an extra
bench, so at a release the partition's mutation score stays at 29 of 30, and
the ``ISOLATED_DOT`` reset fault is shown by the partition bench, not by the
design's bench.

Targets and results of releases 1.0 to 1.2
------------------------------------------

Release 1.0 figures are from its release runs at commit 6bc296e, release 1.1
figures from the release run at commit 2e301f4, and release 1.2 figures from
its release runs at commits 0c80ca5 and dae8b4a. All are recorded in
``runs/signoff.csv`` and in the run records *Releases* and *Release 1.2:
spare cells*, unless a row names another run. The figures of releases 1.3
and 1.4 are in the README's table.

"Partition" is ``eet_plane``, laid out again in release 1.2 as
``eet_plane_r12``. "Top" is ``tumut_eet`` in release 1.0, the ECO'd top
``tumut_eet_eco`` in release 1.1 and ``tumut_eet_r12`` in release 1.2.
"Flat" is the project's timing of both levels' netlists together on the
wires that sign-off extracts. SRAM timing comes from the kit's Liberty at
each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 16 18 16

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Run
   * - core clock, setup at slow corner (1.08 V, 125 C), OCV 5%
     - 8.695 ns, WNS >= 0 (1.2: >= +0.30 ns in the partition and flat)
     - partition +0.629 ns, top +1.653 ns, flat +0.628 ns
     - partition +0.629 ns, top +1.653 ns, flat +0.628 ns
     - partition +1.078 ns, top +1.645 ns, flat +1.078 ns
     - release sign-off of each level; ``make flat-timing-top``
   * - stream clock 133 MHz, asynchronous
     - 7.518 ns, crossings <= 7.5 ns
     - met (top slack +1.653 ns is the worst of both clocks)
     - met (+1.653 ns)
     - met (+1.645 ns)
     - top release sign-off
   * - hold at slow and fast corners, 50 ps uncertainty
     - WNS >= 0
     - partition +0.061 ns, top +0.099 ns, flat +0.026 ns
     - partition +0.061 ns, top +0.099 ns, flat +0.025 ns
     - partition +0.064 ns, top +0.099 ns, flat +0.032 ns
     - release sign-off of each level; flat run
   * - scan shift at 25 MHz
     - WNS >= 0
     - setup: partition +30.995 ns, top +5.014 ns; hold: partition
       +0.061 ns, top +0.099 ns
     - setup: top +4.028 ns; hold: top +0.099 ns; partition unchanged
     - setup: partition +31.444 ns, top +4.004 ns; hold: partition
       +0.092 ns, top +0.099 ns
     - release sign-off of each level
   * - stream input delay / modulator output delay
     - 3.4 ns / 3.5 ns
     - met (sign-off's sdc and slack checks)
     - met
     - met
     - top release sign-off
   * - clock insertion through the hierarchy
     - <= 5.1 ns
     - 2.71 ns (partition pins 0.34 to 0.37 ns, budget 1.8 ns)
     - 2.71 ns (0.34 to 0.37 ns)
     - 2.75 ns (0.34 to 0.37 ns)
     - ``make insertion-delay-top``, ``make checks-eco``, ``make
       checks-top-r12``
   * - partition utilization
     - 52%
     - 52.4% routed (114 rows, nearest row to 52%)
     - same partition
     - 52.1%, 293,517 um² with 7,366 um² of spares (nearest row)
     - partition release sign-off; ``make checks-plane-r12``
   * - partition die area
     - <= 1,037,100 um²
     - 1,035,656 um² (2,403.36 x 430.92 um)
     - same partition
     - the same outline, held by ``frozen``
     - sign-off ``goals``, ``frozen``
   * - top die area, aspect ratio
     - <= 5,716,000 um², 1.55 to 1.65
     - 5,715,360 um² (3,024 x 1,890 um), 1.600
     - the same outline
     - the same outline
     - sign-off ``goals``
   * - channels between partitions
     - <= 40 um
     - 22.68 um
     - 22.68 um
     - 22.68 um
     - ``make check-routed-top``, ``make checks-eco``, ``make
       checks-top-r12``
   * - static IR drop per rail, top + partition
     - <= 3% (1.0% + 2.0%)
     - VDD 0.14% + 0.15%, VSS 0.13% + 0.13% (top's are estimates,
       partitions by their own runs)
     - VDD 0.14% + 0.15%, VSS 0.13% + 0.13% (top's are estimates)
     - VDD 0.14% + 0.13%, VSS 0.13% + 0.13% (top's are estimates)
     - sign-off ``ir`` of both levels
   * - power (project goal, 1.2 only)
     - 1.2: <= 2% over 1.1 (11.03 mW, 47.80 mW)
     - partition 10.81 mW, top 46.86 mW (typical, bench workload)
     - the same
     - partition 10.94 mW, top 47.50 mW
     - sign-off ``power``, ``goals``
   * - spare cells (1.2 only)
     - every register within 150 um (partition) / 300 um (top) of a
       complete cluster on its clock
     - --
     - --
     - partition 35 clusters, worst 134.5 um; top 7 on ``clk_core`` and 3
       on ``clk_stream``, worst 271.6 um
     - ``make spares-plane-r12``, ``make spares-top-r12``
   * - clock nets above the leaf stage on Metal4/Metal5, padding, reserved
       Metal5 tracks
     - no violation
     - 0, 0, 0 at both levels, on the database and on the DEF
     - 0, 0, 0, on both
     - 0, 0, 0 at both levels, on both
     - rule report; ``make rules-inputs-table``, ``make rules-inputs-r12``
   * - reserved Metal5 tracks open in the hand-off abstract
     - every track
     - 1,124 of 1,124 (top), 256 of 256 (partition)
     - the same LEF, 1,124 of 1,124
     - 1,124 of 1,124, 256 of 256
     - ``make check-abstract``
   * - hand-off SDC and SPEF give sign-off's slack
     - within 10 ps
     - WNS within 1.3 ps, every endpoint (5,557 func, 4,919 shift) within
       1.3 ps, slow and fast
     - WNS and every endpoint (5,557 func, 4,919 shift) within 1.3 ps, slow
       and fast
     - WNS within 0.8 ps, every endpoint (5,577 func, 4,939 shift) within
       1.2 ps, slow and fast
     - ``make check-handoff-timing``
   * - latency, every pixel
     - <= 4 line periods + 16 cycles, identical
     - 4P + 12 for every pixel (spread 0, excess 12)
     - 4P + 12 (spread 0, excess 12)
     - 4P + 12 (spread 0, excess 12)
     - bench runs
   * - throughput
     - 2 pixels per plane per core cycle
     - 2.000
     - 2.000
     - 2.000
     - bench run ``workload``
   * - partition cells (estimate)
     - about 15,000
     - 15,573 synthesized, 19,027 routed
     - same partition
     - 14,398 synthesized (high effort), 18,604 routed with 525 spares
     - sign-off ``size``, ``placement``
   * - top's own cells (estimate)
     - about 12,000
     - 2,952 synthesized, 4,388 placed
     - 2,994 synthesized (patched RTL), 4,416 placed
     - 2,994 synthesized, 4,562 placed with 140 spares, 4 leaf buffers and
       2 delay cells
     - top release sign-off
   * - ECO: cells added, start cells moved, clock tree
     - at most 45, none, unchanged
     - --
     - 28 added, 0 moved, 0 removed or resized, clock tree unchanged, 92
       nets rerouted
     - spares only: 0 start cells moved or removed, clock tree changed only
       by the spares
     - ECO sign-off ``frozen``, ``goals``
   * - DRC, LVS, router violations, antennas
     - none
     - none at both levels (SRAMs and, at the top, partitions as black
       boxes)
     - none
     - none at both levels
     - sign-off ``drc``, ``lvs``, ``routing``, ``antenna``

Hand-off views
--------------

Each release's views are built by its own targets into its own folders.
What each view holds and how you use it is in *Tumut-EET integration notes*,
section Hand-off views, and what a release changes in them is in that
release's section there.

=======  ========================================  ========================================  ====================================
Release  Top views                                 Partition views                           Spare lists in ``handoff/``
=======  ========================================  ========================================  ====================================
1.4      ``build/tumut_eet_r14/results``,          ``build/eet_plane_r14/results``,          ``eet_plane_spares_1.4.csv``
         ``make handoff-top-r14``                  ``make views-plane-r14``
1.3      ``build/tumut_eet_r13/results``,          ``build/eet_plane_r13/results``,          ``eet_plane_spares_1.3.csv``, the
         ``make handoff-top-r13``                  ``make views-plane-r13``                  used spares marked
1.2      ``build/tumut_eet_r12/results``,          ``build/eet_plane_r12/results``,          ``tumut_eet_spares.csv``,
         ``make handoff-top-r12``                  ``make views-plane-r12``                  ``eet_plane_spares.csv``
1.1      ``build/tumut_eet_eco/results``,          ``build/eet_plane/results``               none
         ``make handoff-eco``
1.0      ``build/tumut_eet/results``,              ``build/eet_plane/results``,              none
         ``make views-top``                        ``make views-plane``
=======  ========================================  ========================================  ====================================

The flat-only constraints of release 1.4, for timing the whole block flat,
are ``constraints/tumut_eet/flat_func_135.sdc``. The spare lists are made
by ``make spares-top-r12``, ``spares-plane-r12``, ``spares-plane-r13`` and
``spares-plane-r14``. Release 1.2 keeps the pins, shapes and reserved tracks of
the abstracts.

Building
--------

The targets below build and check the releases. Every result lands in
``build/``, which is never committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make ci``
     - The test command: function checks of both levels (bench, coverage,
       mutants), the partition testbench and its failing case, the release
       1.3 function checks (patched benches on releases 1.3 and 1.2, cases,
       faults), the release 1.4 function checks (both benches with the line
       store checker at 7.407 and 8.695 ns, the partition's design, bench and
       coverage checks), the release 2.0 function checks at 8.695 ns (both
       benches with the checker, the locked top bench's runs, ``wide`` and
       ``widths`` failing on release 1.4, the partition's design, bench,
       coverage and mutant checks), both levels through routing with their
       checks, early sign-off, the release 1.1 ECO, the release 2.0
       partition through the tree with its equivalence check and early
       sign-off, scan shift and reset X checks. The layouts of releases 1.2
       to 1.4 left it for its time; ``make signoff`` rebuilds them.
   * - ``make signoff``
     - The current release of each product from a clean checkout: release
       1.4 (rebuilds the release 1.0 levels, the release 1.1 ECO, both
       release 1.2 levels and the release 1.3 partition as its starts, lays
       out the release 1.4 partition and its trial, signs off both release
       1.4 levels, runs the project's own checks and the benches with the
       line store checker, and builds the hand-off views), the A_DOUT
       endpoint check on release 1.4, and release 2.0 (``make signoff-2.0``).
       ``SIGNOFF_FLAGS=--release`` applies the release bars.
   * - ``make signoff-2.0``
     - Release 2.0, the wide-format derivative, alone: its partition and
       views, spare lists, both levels' sign-off, own checks, the benches,
       the A_DOUT endpoint check and the hand-off views.
   * - ``make place-candidates-wide``, ``judge-candidate-wide-corners``,
       ``judge-candidate-wide-west``, ``pictures-candidates-wide``
     - The two release 2.0 floorplans at placement and global routing, the
       record of each (worst register paths, padded density over the
       matcher) and their pictures.
   * - ``make layout-plane-wide``, ``views-plane-wide``,
       ``spares-plane-wide``, ``signoff-plane-wide``, ``checks-plane-wide``,
       ``ci-plane-wide``
     - The release 2.0 partition: layout, views, spare list and reach
       report, sign-off, own checks, and its part of CI.
   * - ``make layout-top-wide``, ``spares-top-wide``, ``signoff-top-wide``,
       ``checks-top-wide``, ``handoff-top-wide``, ``rules-inputs-wide``
     - The release 2.0 top: layout with its spare stage, spare list and
       reach report, sign-off, own checks (flat timing with the flat-only
       constraints), hand-off views and the rule report on both inputs of
       both levels.
   * - ``make picture-plane-wide``, ``picture-top-wide``,
       ``test-picture-wide``
     - The pictures of the routed release 2.0 partition and top, into
       ``runs/``, and the test that they refuse a DEF of another hash and a
       unit that no cell belongs to.
   * - ``make test-r20-bench``, ``test-r20-bench-limits``,
       ``test-r20-locked``, ``test-r20-wide-on-r14``, ``test-r20-faults``
     - Release 2.0's benches with the line store checker at 8.695 ns, the
       benches failing on pages beyond their memories, the locked top
       bench's twelve runs, ``wide`` and ``widths`` failing on release 1.4,
       and the five release 2.0 faults.
   * - ``make r20-cases``, ``check-r20-cases``, ``test-check-r20-cases``
     - The case ``wide`` from the release 2.0 generator, every case written
       again and compared with ``tests/cases``, and that comparison on
       damaged copies.
   * - ``make check-dout-endpoints-r14``, ``check-dout-endpoints-wide``,
       ``check-dout-endpoints``, ``test-dout-endpoints``
     - Every endpoint of the line store SRAMs' read data on the routed
       partition and flat top of release 1.4 and of release 2.0, on the
       netlists given in ``DOUT_PLANE_NETLIST`` and ``DOUT_TOP_NETLIST``,
       and the check failing on broken copies.
   * - ``make signoff-1.3``
     - Release 1.3, the 115 MHz grade, as it was signed off: its starts, the
       metal-only change, both levels' sign-off, own checks and hand-off
       views.
   * - ``make layout-plane-r14``, ``signoff-plane-r14``,
       ``checks-plane-r14``, ``views-plane-r14``, ``spares-plane-r14``
     - The release 1.4 partition at 7.407 ns: layout, sign-off, own checks,
       views, spare list and reach report.
   * - ``make trial-plane-r14``, ``check-trial-r14``, ``area-table-r14``
     - The release 1.4 partition without spares, its floorplan check with
       the planned spare area, and cells and area by kind at each stage
       against release 1.3's partition.
   * - ``make layout-top-r14``, ``signoff-top-r14``, ``checks-top-r14``,
       ``handoff-top-r14``, ``rules-inputs-r14``
     - Release 1.3's routed top with the release 1.4 partition, its sign-off
       at 135 MHz, own checks (flat timing with the flat-only constraints),
       hand-off views and the rule report on both inputs of both levels.
   * - ``make test-r14-bench``, ``test-r14-faults``,
       ``compare-r14-outputs``, ``test-r14-period-goal``
     - Both benches with the line store checker at both clocks, the five
       schedule faults, every output of releases 1.3 and 1.4 compared cycle
       by cycle, and the period goal failing on the 115 MHz SDC.
   * - ``make signoff-1.2``
     - Release 1.2 as it was signed off: its starts, both levels' sign-off,
       own checks and hand-off views.
   * - ``make layout-plane-r13``, ``signoff-plane-r13``,
       ``checks-plane-r13``, ``views-plane-r13``
     - The release 1.3 metal-only stage on the release 1.2 partition, its
       sign-off, own checks and views.
   * - ``make layout-top-r13``, ``signoff-top-r13``, ``checks-top-r13``,
       ``handoff-top-r13``
     - The release 1.2 top with the release 1.3 partition, its sign-off, own
       checks and hand-off views.
   * - ``make changed-timing-r13``, ``spares-plane-r13``, ``xor-r13``,
       ``picture-plane-r13``, ``rules-inputs-r13``
     - The changed nets' slack before and after, the spare report with the
       used spares, both levels' GDS against release 1.2, the change's
       picture, and the rule report on both inputs of both levels.
   * - ``make test-r13-bench``, ``test-r13-faults``, ``check-r13-cases``,
       ``test-start-check``, ``test-splice``
     - The release 1.3 benches on releases 1.3 and 1.2, the faults, the
       cases against the patched model, and the start check and the splice
       on good and bad inputs.
   * - ``make signoff-1.1``
     - Release 1.1 as it was signed off: both release 1.0 levels, the ECO
       and its sign-off, the own checks and hand-off views on the ECO'd top.
   * - ``make signoff-1.0``
     - Release 1.0 as it was signed off: both levels, the own checks on its
       top and its hand-off views.
   * - ``make layout-plane-r12``, ``signoff-plane-r12``,
       ``checks-plane-r12``, ``views-plane-r12``
     - The release 1.2 partition's layout, sign-off, own checks and views.
   * - ``make trial-plane-r12``, ``check-trial-r12``, ``area-table-r12``
     - The release 1.2 partition without spares, its floorplan check with
       the planned spare area, and cells and area by kind at each stage for
       releases 1.0 and 1.2.
   * - ``make layout-top-r12``, ``signoff-top-r12``, ``checks-top-r12``,
       ``handoff-top-r12``
     - The release 1.2 top's spare stage on the routed release 1.1 top, its
       sign-off, own checks and hand-off views.
   * - ``make spares-plane-r12``, ``spares-top-r12``
     - The spare list of each level, the reach report by kind and clock over
       the free spares, and its failing cases (a cluster and a role
       removed, spares marked used until a register is out of reach, an
       unknown use).
   * - ``make test-spare-list``
     - The spare list on the partition's routed DEF and on edited copies:
       spares moved onto signal nets marked used, a spare of the wrong
       function, renamed cells with and without their Liberty, no Liberty.
   * - ``make rules-inputs-r12``
     - The rule report on both inputs of both release 1.2 levels.
   * - ``make gds-xor``, ``gds-xor-r12``, ``test-gds-xor``
     - Layer-by-layer XOR of two GDS files of one level against a list of
       layers that may change (``XOR_OLD``, ``XOR_NEW``, ``XOR_ALLOW``),
       both release 1.2 levels against themselves, and the comparison's
       passing and failing cases on the release 1.2 partition (*GDS
       comparison between releases*).
   * - ``make picture-plane-r12``
     - Picture of the partition's spare clusters.
   * - ``make layout-eco``, ``signoff-eco``, ``checks-eco``,
       ``handoff-eco``
     - The ECO's layout stage, its sign-off, the own checks and the hand-off
       views on the ECO'd top.
   * - ``make test-eco-bench``, ``test-eco-patch``
     - The ECO bench on the patched RTL (must pass) and its ``reserved`` run
       on release 1.0 (must fail), and the patch generator on bad netlists.
   * - ``make views-plane views-top``
     - Hand-off views: GDS, LEF, Liberty, SPEF per corner, netlist,
       stand-alone SDC.
   * - ``make rules-inputs-table``
     - The rule report on each level from the layout tool's database and
       from the DEF in OpenROAD, compared net by net, with a table of clock
       nets, trunk nets and violations. ``RULES_TOP=`` and ``RULES_PLANE=``
       name other databases.
   * - ``make test-trunk-blocks``
     - The rule report's trunk and leaf block settings on the routed top and
       on a small chip around its abstract, each case failing and passing.
   * - ``make -f tb/Makefile run``
     - The top-level testbench's ten runs (release 1.0).
   * - ``make plane-bench``
     - The partition testbench's five runs at the partition's own ports.
   * - ``make test-plane-bench``
     - The partition testbench on the RTL, where it must pass, and on a copy
       without ``NO_MATCH_CODE``'s reset, where it must fail.
