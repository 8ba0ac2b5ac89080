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
tracks, so the partitions' rows and reserved tracks lie on the top's. The
partition pitch is the least such multiple that leaves two rows of top cells
in each channel between the partition halos.

=============================  ==============  ==========================================
Size                           Value           Derivation
=============================  ==============  ==========================================
partition                      2403.36 x 378   the partition's own outline (25 x 15.12)
channel                        15.12 um        2 x 3.78 halo + 2 rows of 3.78
partition pitch                393.12 um       378 + 15.12 (26 x 15.12)
stack height                   1557.36 um      4 x 378 + 3 x 15.12
west column                    302.40 um       630 sites of 0.48 um
east column                    340.32 um       die width less column and partition
die width                      3046.08 um      302.40 + 2403.36 + 340.32
die height                     1905.12 um      126 x 15.12, for a ratio of 1.60
stack bottom (``u_plane_k``)   166.32 um       the stack centred, rounded down to 15.12
core                           9.60 / 15.12    margins in x and y, 496 rows
=============================  ==============  ==========================================

The partitions stand at y = 166.32 (k), 559.44 (y), 952.56 (m) and
1345.68 um (c), all at x = 302.40 um. The stack is shorter than the 1,950 um
that the first partition estimate gave, so the die keeps its 1.6 to 1 ratio
with about 166 um of top rows above and below the stack.

Standard cells keep a halo of 10.08 um on the west and east edges of each
partition, where its pins are, and 3.78 um (one row) on its north and south
edges. The halos are hard placement blockages drawn by ``partitions.tcl``.
The stock macro placer adds no halo of its own (``MACRO_PLACE_HALO`` is 0).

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
``status_*``, resets, ``s_axis_*``, ``scan_en``,   west    Metal3   y = 870.66 to 1034.46
``test_mode``, ``scan_in[19:0]``
``clk_core``                                       west    Metal5   y = 953.40
``clk_stream``                                     west    Metal5   y = 978.60
``beam_*``, ``scan_out[19:0]``                     east    Metal3   y = 844.20 to 1060.92
=================================================  ======  =======  =====================

Power grid
----------

The grid is built by ``pdn.tcl``. Its pins are the TopMetal2 straps.

===========  ===========  ===========  =============================================
Layer        Width (um)   Pitch (um)   Use
===========  ===========  ===========  =============================================
Metal1       0.44         3.78         rails of the top's rows
Metal4       0.50         50.40        vertical straps, tied to the rails
Metal5       1.00         43.68        landings in free bands, VDD band 14, VSS band 18
TopMetal1    2.20         75.60        vertical straps in the columns and channels
TopMetal2    4.00         30.24        horizontal straps and pins, over the partitions
===========  ===========  ===========  =============================================

A Metal5 strap of 1.0 um centred in a free band leaves 0.24 um to a
minimum-width wire on either reserved track, which is the spacing that a
wire of 1.0 um needs. The Metal5 period of 26 bands (43.68 um) divides the
partition pitch (234 bands), so every channel holds one VDD and one VSS
strap at the same place (bands 14 and 18 of 26, checked by
``partitions.tcl``). With a supply missing from a channel, the grid
generator lays a strap of its own in the channel's middle, which can fall on
a reserved track.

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
