Tumut-EET top-level floorplan
=============================

The top level ``tumut_eet`` holds four copies of the hardened partition
``eet_plane`` and its own logic: the stream FIFO, unpacker, packet decoder,
configuration registers and line timer in a west column, and trapping and the
framer in an east column. This page derives the top's outline, stack, pins
and power grid, and tells you how to build and check the top through
placement. The settings live in ``flow/tumut_eet/``, and the scripts there
find every object by query.

Outline and stack
-----------------

The partitions are stacked from north to south in the order c, m, y, k, all
in R0, so that each one's inputs face the west column and its outputs the
east column. Every y offset is a multiple of 15.12 um, the least common
multiple of the 3.78 um row and the 1.68 um period of the reserved Metal5
tracks, so the partitions' rows and reserved tracks lie on the top's.

The outline follows from the partition's abstract. ``make outline-top`` runs
``outline.tcl``, which reads the abstract's size and writes
``flow/tumut_eet/outline.mk`` (die, core, columns, channel and Metal5 bands).
``partitions.tcl`` then takes the partition's height from its master and
centres the stack in the die, so no position of a partition is written down.

=============================  ==============  ==========================================
Size                           Value           Derivation
=============================  ==============  ==========================================
partition                      2403.36 x       the partition's abstract (29 x 15.12)
                               438.48
channel                        15.12 um        2 x 3.78 halo + 2 rows of 3.78
partition pitch                453.60 um       438.48 + 15.12 (30 x 15.12)
stack height                   1799.28 um      4 x 438.48 + 3 x 15.12
north and south margins        45.36 um        3 x 15.12
die height                     1890.00 um      125 x 15.12
die width                      3024.00 um      1.6 x 1890, on the 0.48 um site grid
west column                    302.40 um       630 sites
east column                    318.24 um       die width less column and partition
core                           9.60 / 15.12    margins in x and y, 492 rows
=============================  ==============  ==========================================

The partitions stand at y = 45.36 (k), 498.96 (y), 952.56 (m) and
1406.16 um (c), all at x = 302.40 um. The die's middle (y = 945.00 um) falls
in the middle of the channel between ``u_plane_y`` and ``u_plane_m``, which
carries the ``clk_core`` trunk to the east column. The columns hold about 7%
of the core in cells, so their width is set by the ratio, not by the logic.

Standard cells keep a halo of 10.08 um on the west and east edges of each
partition, where its pins are, and 3.78 um (one row) on its north and south
edges. The halos are hard placement blockages drawn by ``partitions.tcl``.
The stock macro placer adds no halo of its own (``MACRO_PLACE_HALO`` is 0).

The rows are cut round the partitions by ``rows.tcl`` with margins of
2.40 um in x and 1.00 um in y. This keeps the two middle rows of each channel
(for the clock trunk and its repeaters) and drops the rows that touch a
partition, whose Metal1 rails would short to its outline. The tool's default
margin takes every channel row out, and the tree builder then ran the east
trunk round the north margin.

Pins
----

Signals route on Metal2 to TopMetal1. Metal1 holds the cells' pins and
rails, and TopMetal2 the supply. The signal pins stand in one column on each edge, on Metal3 tracks 2.52 um
apart, centred on the middle of the edge. The clocks are on Metal5, each on
the middle track of a free band (y = 1.68 k + 0.84 um), away from the bands
of the Metal5 supply straps.

=================================================  ======  =======  =====================
Ports                                              Edge    Layer    Position (um)
=================================================  ======  =======  =====================
``status_*``, resets, ``s_axis_*``, ``scan_en``,   west    Metal3   y = 863.10 to 1026.90
``test_mode``, ``scan_in[19:0]``
``clk_core``                                       west    Metal5   y = 945.00
``clk_stream``                                     west    Metal5   y = 970.20
``beam_*``, ``scan_out[19:0]``                     east    Metal3   y = 836.64 to 1053.36
=================================================  ======  =======  =====================

Power grid
----------

The grid is built by ``pdn.tcl``. Its pins are the TopMetal2 straps.

===========  ===========  ===========  =============================================
Layer        Width (um)   Pitch (um)   Use
===========  ===========  ===========  =============================================
Metal1       0.44         3.78         rails of the top's rows
Metal4       0.50         50.40        vertical straps, tied to the rails
Metal5       1.00         50.40        landings in free bands, VDD band 20, VSS band 24
TopMetal1    2.20         75.60        vertical straps in the columns and channels
TopMetal2    4.00         30.24        horizontal straps and pins, over the partitions
===========  ===========  ===========  =============================================

A Metal5 strap of 1.0 um centred in a free band leaves 0.24 um to a
minimum-width wire on either reserved track, which is the spacing that a
wire of 1.0 um needs. The Metal5 period of 30 bands (50.40 um) divides the
partition pitch (270 bands), so every channel holds one VDD and one VSS
strap at the same place. The seven bands strictly inside a channel are 19
to 25 of the period, and ``outline.tcl`` takes the second and the sixth
(bands 20 and 24), which leaves bands 21 to 23 for the clock trunk.
``partitions.tcl`` checks that each channel holds both. With a supply
missing from a channel, the grid generator lays a strap of its own in the
channel's middle, which can fall on a reserved track.

The TopMetal2 straps are 4.0 um wide, under the 5 um at which the kit's
wide-line spacing rule (TM2.bR) starts, and they cross every partition's
TopMetal1 supply straps. The partition grid joins them there with
TopMetal2 vias only.

Manufacturability rules
-----------------------

``flow/tumut_eet/rules.tcl`` applies the chip's rules (*Manufacturability
rules*) after the power grid and again before global
placement, detailed placement, the clock tree and global routing, because
the placer holds the padding in memory only. The grid is built first,
because the grid generator drops Metal5 straps beside the track blockages.

Scan
----

Every flip-flop of the top becomes a scan flop before the power grid is
built. After global placement ``scan_stitch.tcl`` stitches four chains of
the top's own flops, each in one clock domain: chains 16 to 18 take the
``clk_core`` flops in three bands from south to north, chain 19 the
``clk_stream`` flops. Each chain runs through 40 um columns, up one and down
the next, and never ends on a synchronizer's first stage. Chains 0 to 15
pass from the ports straight to the partitions.

Building and checking
---------------------

Run the steps from the repository's root:

=============================  ===========================================================
Target                         Result
=============================  ===========================================================
``make synth-top``             ``build/tumut_eet/synth/tumut_eet.v``
``make floorplan-top``         ``build/tumut_eet/results/2_floorplan.odb``
``make place-top``             placed database, DEF and ``reports/place.rpt``
``make check-floorplan-top``   floorplan and scan check on the placed top
``make check-floorplan-plane``  the same check on the placed partition
``make rules-top``             manufacturability report on the placed top
``make test-checks``           both checks on broken copies, which must fail
``make early-top``             early sign-off on the placed DEF
=============================  ===========================================================

Until the partition's own run writes its abstract and timing views
(``build/eet_plane/results/eet_plane.lef`` and ``eet_plane_slow.lib``,
``_typ`` and ``_fast``), the top uses preliminary ones in
``build/tumut_eet/plane_views``: an abstract of the partition's floorplan
(``plane_abstract.tcl``) and a view of its placed database for each corner
(``plane_timing.tcl``), written in a session of its own from the partition's
SDC without its driving cells. Timing on the preliminary views is an
estimate, since they carry ideal clocks and placement parasitics.

The floorplan check (``flow/checks/floorplan.tcl``) reads a placed or routed
database of either level with the flow's settings, and fails on any of these:

* an outline that differs from ``DIE_AREA`` or ``CORE_AREA``;
* at the partition, a utilization above 53% before routing, or outside
  52% +- 2 once routed, of the standard cells over the core less the SRAMs;
* SRAMs that are not R0 in one row on the north edge, in name order from
  west to east, with every signal pin on the south edge;
* partitions that are not R0 in one column, stacked c, m, y, k at 15.12 um
  offsets, with channels of at most 40 um;
* a standard cell inside an SRAM keep-out or a partition halo;
* a pin on the wrong edge or layer, a Metal5 clock pin on a reserved track,
  or a top ``clk_core`` more than 5% of the height from the middle;
* signal or clock layers other than the level's;
* a TopMetal2 line wider than 5 um within 5 um of another for over 50 um;
* scan chains of the wrong number, over 700 flops, across two clocks or
  ending on a synchronizer's first stage. Before the chains are stitched
  this check is skipped and says so.

Results
-------

Placed on the preliminary partition views, at commit 2d274ac
(``make ci-top``):

===================================  ===============================
Figure                               Value
===================================  ===============================
standard cells (registers)           3,754 (1,100)
cell area                            93,663 um²
setup WNS / TNS, slow corner         +0.610 ns / 0 ns (estimate)
hold WNS, slow / fast corner         +0.202 ns / +0.050 ns (estimate)
floorplan check                      PASS, 9 of 9
manufacturability report             PASS, 0 violations
both checks on broken copies         FAIL as expected, 1 passed
early sign-off, both modes           SIGNOFF PARTIAL, 4 of 4 passed
===================================  ===============================

Slack is from ideal clocks and placement parasitics. The clock tree,
routing and sign-off timing were not run in the flow.
