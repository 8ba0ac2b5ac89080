Rule script clock nets
======================

The integration notes of release 1.0 said that the rule script took 115
nets as clock nets on the routed top's DEF in OpenROAD, against 150 in the
layout tool's database of the same layout, and that the difference was not
traced. The integrator runs the script on the chip, and the exit criterion
that no clock trunk runs below Metal4 rests on its report, so the clock and
trunk nets were compared net by net on both inputs of both levels of the
release 1.0 layouts.

Cause
-----

The 150 could not be reproduced. The script as released (commit a97ea2e)
gives the same clock and trunk nets, net by net and in the same order, from
every input that was tried:

================================================  =========================  =========================
Input                                             eet_plane clock / trunk    tumut_eet clock / trunk
================================================  =========================  =========================
layout tool, ``6_final.odb``                      587 / 281                  287 / 115
OpenROAD, ``6_final.def`` on the LEFs             587 / 281                  287 / 115
layout tool, ``6_final.def`` on the LEFs          --                         287 / 115
layout tool and OpenROAD, slow Liberty loaded     --                         287 / 115
layout tool, each stage's .odb from ``4_cts`` on  587 / 281                  287 / 115
OpenROAD, DEF without ``USE CLOCK``               218 / 104                  106 / 45
================================================  =========================  =========================

The top's 115 is its trunk count (``rule clock_layers checked 115``) on
both inputs, and no stage, input or library setting gave 150. The placed
databases give 2 clock nets and no trunk, because no tree exists yet.

The inputs do differ in one respect. The layout tool's database holds each
pin's clock type from Liberty, and the LEFs leave it out (``USE SIGNAL``),
also in both abstracts:

=================================================  ===================  ===================
Pin                                                .odb                 DEF on the LEFs
=================================================  ===================  ===================
``sg13g2_slgcp_1/CLK``, ``sg13g2_sdfrbpq_*/CLK``   CLOCK                SIGNAL
``RM_IHPSG13_1P_512x64_c2_bm_bist/A_CLK``          CLOCK                SIGNAL
``eet_plane/clk_core`` (at the top)                CLOCK                SIGNAL
=================================================  ===================  ===================

The script reads no pin's clock type, so this changes nothing. It did
depend on the nets' clock type, though. A clock gate's output net was a
clock net only while the database typed it so, because the clock was
followed through one-input cells alone. The flow's DEF keeps ``USE CLOCK``
(287 of 287 nets at the top, 587 of 587 in the partition), but a DEF without
it lost the nets behind the 23 gates of the top: 181 of its 287 clock nets
and 70 of its 115 trunk nets. Examples are ``_0136_`` (an ``sg13g2_slgcp_1``
output into an ``sg13g2_inv_8``, a trunk) and ``clknet_0__0136_`` behind it,
and the gates' own inputs such as ``clknet_leaf_4_clk_core``, which became
leaf nets because their gate no longer passed a clock on.

Fix
---

The script now follows the clock through the kit's clock gates
(``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1``, entered at ``CLK``), known by
master and pin name, which the LEF gives as well as the database (commit
edd92cb). On the stage databases that the flow reads (``4_cts``,
``5_1_grt``, ``5_2_route``, ``5_3_fillcell`` and ``6_final`` of both
levels) the new script gave the same clock nets, trunk nets and clock layer
offenders, in the same order, as the old one. The DEF without ``USE CLOCK``
now gives 587 / 281 and 287 / 115, net by net the nets of the .odb. The
report prints ``clock nets N trunk nets N`` and, with ``RULES_NETS``, lists
each clock net as trunk or leaf.

The hardened blocks with a tree of their own are now the caller's setting
(``RULES_TRUNK_BLOCKS``, commit 8bc6a75), with ``eet_plane`` as the
default. ``make test-trunk-blocks`` (commit fe564ac) builds a small chip
around the top's abstract with its clock net on Metal2 into ``clk_core``.
On the rebuilt top below:

.. code-block:: text

   trunk_blocks: top_default: trunk blocks eet_plane, 287 clock, 115 trunk nets, clock_layers 0, result PASS (exit 0), expected PASS: ok
   trunk_blocks: top_named: trunk blocks eet_plane tumut_eet, 287 clock, 115 trunk nets, clock_layers 0, result PASS (exit 0), expected PASS: ok
   trunk_blocks: good_default: trunk blocks eet_plane, 1 clock, 0 trunk nets, clock_layers 0, result PASS (exit 0), expected PASS: ok
   trunk_blocks: good_named: trunk blocks tumut_eet, 1 clock, 1 trunk nets, clock_layers 0, result PASS (exit 0), expected PASS: ok
   trunk_blocks: bad_default: trunk blocks eet_plane, 1 clock, 0 trunk nets, clock_layers 0, result PASS (exit 0), expected PASS: ok
   trunk_blocks: bad_named: trunk blocks tumut_eet, 1 clock, 1 trunk nets, clock_layers 1, result FAIL (exit 1), expected FAIL: ok
   trunk_blocks: bad_def_default: trunk blocks eet_plane, 1 clock, 0 trunk nets, clock_layers 0, result PASS (exit 0), expected PASS: ok
   trunk_blocks: bad_def_named: trunk blocks tumut_eet, 1 clock, 1 trunk nets, clock_layers 1, result FAIL (exit 1), expected FAIL: ok
   1 passed, 0 failed

``tests/rules/bad_layout.sh`` still catches every rule on the rebuilt top
(clock layers 0 to 2, padding 0 to 2, tracks 0 to 1).

Both inputs at release 1.0
--------------------------

``make rules-inputs-table`` (commit 3acd846) wrote this table at commit
7cd7aad on the rebuilt layouts below, which are byte for byte those of
release 1.0 (the database column gives each file's SHA-256 prefix):

=========  ====================  ============================  ==========  ==========  ============  ============  ===============  ======
Level      Input                 Database                      Clock nets  Trunk nets  clock_layers  cell_padding  reserved_tracks  Result
=========  ====================  ============================  ==========  ==========  ============  ============  ===============  ======
eet_plane  layout tool, .odb     6_final.odb 03d13dd23c69666d  587         281         0             0             0                PASS
eet_plane  OpenROAD, DEF + LEFs  6_final.def be6c5a5ef69e6425  587         281         0             0             0                PASS
tumut_eet  layout tool, .odb     6_final.odb 49992d10b364e934  287         115         0             0             0                PASS
tumut_eet  OpenROAD, DEF + LEFs  6_final.def ec689e6945a2497d  287         115         0             0             0                PASS
=========  ====================  ============================  ==========  ==========  ============  ============  ===============  ======

Both levels' clock and trunk nets are the same on both inputs. The same
target on the release databases themselves gave the same rows. It was seen
to fail once on a copy of the top's DEF with one register clock pin moved
onto ``clknet_0_clk_core``:

.. code-block:: text

   tumut_eet  layout tool, .odb     6_final.odb 49992d10b364e934  287         115         0             0             0                PASS
   tumut_eet  OpenROAD, DEF + LEFs  6_final.def 542af2401df5294c  287         114         0             0             0                PASS
   rules inputs: tumut_eet: 1 trunk nets on layout tool, .odb only: clknet_0_clk_core
   rules inputs: FAIL: the inputs give other trunk nets or clock layer violations

Layouts unchanged
-----------------

The flow applies the script while it builds both levels, and every file of
``flow/rules`` is in the floorplan stage's key, so both levels were rebuilt
from commit 7cd7aad in an empty ``build/``: ``make synth-plane
finish-plane``, ``make views-plane``, then ``make finish-top
PLANE_VIEWS=own``, with six threads. The flow held 281 trunk nets of the
partition and 115 of the top to Metal4 and Metal5 before routing, as in
release 1.0, and its clean-up left no trunk wire below Metal4.

=========  ============================  ====================================================================
Level      File                          SHA-256, rebuilt and release 1.0
=========  ============================  ====================================================================
eet_plane  ``6_final.def``               be6c5a5ef69e64251c38e333292864290bdc53bd784e0ed8658c1bb382af6376
tumut_eet  ``6_final.def``               ec689e6945a2497d43cea4433ce4690a2a0b540afec1e09c1bdf44559f938fa6
=========  ============================  ====================================================================

The synthesized netlists, ``6_final.odb``, ``6_final.v`` and
``6_final.spef`` of both levels, the partition's abstract and its slow and
fast timing views, and the top's abstract are identical too. The GDS files differ in 1,728
(partition) and 1,784 (top) bytes of their time stamps, and KLayout's
``strmcmp`` found no difference in their layout.

Release 1.1
-----------

On the ECO'd top of release 1.1 (built at commit 20f673e from the routed
release 1.0 top), ``make rules-inputs-table
RULES_TOP=build/tumut_eet_eco/results/6_final.odb RULES_PLANE=`` gave the
same nets on both inputs. The partitions are those of release 1.0, whose
rows are above.

=========  ====================  ==========  ==========  ============  ============  ===============  ======
Level      Input                 Clock nets  Trunk nets  clock_layers  cell_padding  reserved_tracks  Result
=========  ====================  ==========  ==========  ============  ============  ===============  ======
1.1 top    layout tool, .odb     287         115         0             0             0                PASS
1.1 top    OpenROAD, DEF + LEFs  287         115         0             0             0                PASS
=========  ====================  ==========  ==========  ============  ============  ===============  ======

Not run
-------

* The whole sign-off was not run again. The routed DEFs, which it reads,
  are those of its release 1.0 runs.
* The input that gave 150 is not known, so that figure stays untraced.
  Liberty was loaded on the top only, at the slow corner.
* No chip database of the integrator was available. The trunk block setting
  was tried on the small chip of ``make test-trunk-blocks`` only.
