Tumut-EET top-level floorplan
=============================

The top level ``tumut_eet`` holds four copies of the hardened partition
``eet_plane`` and its own logic: the stream FIFO, unpacker, packet decoder,
configuration registers and line timer in a west column, and trapping and the
framer in an east column. This page derives the top's outline, stack, pins,
power grid and clock tree, and tells you how to build the top to its GDS and
hand-off views and how to check it. The settings live in
``flow/tumut_eet/``, and the scripts there find every object by query.

Outline and stack
-----------------

The partitions are stacked from north to south in the order c, m, y, k, all
in R0, so that each one's inputs face the west column and its outputs the
east column. Every y offset is a multiple of 15.12 um, the least common
multiple of the 3.78 um row and the 1.68 um period of the reserved Metal5
tracks, so the partitions' rows and reserved tracks lie on the top's. The
partition itself is a whole number of rows high, not of periods.

The outline follows from the partition's abstract. ``make outline-top`` runs
``outline.tcl``, which reads the abstract's size and writes
``flow/tumut_eet/outline.mk`` (die, core, columns, partition pitch and Metal5 bands).
``partitions.tcl`` then takes the partition's height from its master and
centres the stack in the die, so no position of a partition is written down.

=============================  ==============  ==========================================
Size                           Value           Derivation
=============================  ==============  ==========================================
partition                      2403.36 x       the partition's abstract (114 rows)
                               430.92
partition pitch                453.60 um       next period above it (29 x 15.12) + one
                                               period, 30 x 15.12
channel                        22.68 um        453.60 - 430.92
stack height                   1791.72 um      3 x 453.60 + 430.92
south and north margins        45.36 um and    3 x 15.12, and the rest
                               52.92 um
die height                     1890.00 um      125 x 15.12 (4 x 29 + 3 + 2 x 3 periods)
die width                      3024.00 um      1.6 x 1890, on the 0.48 um site grid
west column                    302.40 um       630 sites
east column                    318.24 um       die width less column and partition
core                           9.60 / 15.12    margins in x and y, 492 rows
=============================  ==============  ==========================================

The partitions stand at y = 45.36 (k), 498.96 (y), 952.56 (m) and
1406.16 um (c), all at x = 302.40 um. The die's middle (y = 945.00 um) falls
in the middle of the channel between ``u_plane_y`` and ``u_plane_m``, which
carries the ``clk_core`` trunk to the east column. The top's cells fill about
7% of the core outside the partitions, so the columns' width is set by the
ratio, not by the logic.

Standard cells keep a halo of 10.08 um on the west and east edges of each
partition, where its pins are, and 3.78 um (one row) on its north and south
edges. The halos are hard placement blockages drawn by ``partitions.tcl``.
The stock macro placer adds no halo of its own (``MACRO_PLACE_HALO`` is 0).

The rows are cut round the partitions by ``rows.tcl`` with margins of
2.40 um in x and 1.00 um in y. This keeps the four middle rows of each
six-row channel (for the clock trunk and its repeaters) and drops the rows
that touch a partition, whose Metal1 rails would short to its outline. The tool's default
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
Metal5       1.00         50.40        landings in free bands, VDD band 16, VSS band 20
TopMetal1    2.20         75.60        vertical straps in the columns and channels
TopMetal2    4.00         30.24        horizontal straps and pins, over the partitions
===========  ===========  ===========  =============================================

A Metal5 strap of 1.0 um centred in a free band leaves 0.24 um to a
minimum-width wire on either reserved track, which is the spacing that a
wire of 1.0 um needs. The Metal5 period of 30 bands (50.40 um) divides the
partition pitch (270 bands), so every channel holds one VDD and one VSS
strap at the same place. The thirteen bands strictly inside a channel are 14
to 26 of the period, and ``outline.tcl`` takes the third and the seventh
(bands 16 and 20), which leaves bands 17 to 19 for the clock trunk.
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
pass from the ports straight to the partitions. ``scan_en`` reaches its
1,109 loads through a buffer tree of 203 cells in 14 levels, which the
placement repair builds, none driving more than eight.

Clock tree
----------

``clk_core`` enters at the middle of the west edge and feeds the west
column, the four partitions' clock pins (Metal5, on their west edges) and,
through the channel between ``u_plane_y`` and ``u_plane_m``, the east
column. ``clk_stream`` feeds the west column alone. The tree builder takes
each partition's clock pin as a sink whose internal latency is that of the
partition's timing view (``max_clock_tree_path``, 2.15 to 2.45 ns at the
slow corner), and delays the top's registers by that much, so hold holds
across the boundary without latency set by hand.

================================  =====================  ================
Figure (slow corner)              Value                  Limit
================================  =====================  ================
top pin to a partition pin        0.34 to 0.37 ns        1.8 ns
top pin to the latest register    2.71 ns, both levels   5.1 ns
trunk repeaters                   up to 450 um apart
================================  =====================  ================

The figures are the routed top's, on extracted wires (``make
insertion-delay-top``). The specification shares the 5.1 ns as 1.8 ns up to
a partition pin and 2.8 ns inside it, and ``post_cts.tcl`` stops the flow
when a partition pin comes later than 1.8 ns on placement wires. With
repeaters every 160 um the trunk took 16 of them, the east registers came
late, and the tree delayed every other sink to match, the partition pins to
2.1 ns.

Every clock net above the leaf-driving stage is routed on Metal4 and Metal5
only. The rule script gives the router that range, and
``tools/clock_trunk_layers.tcl`` holds each trunk net to it by name, since
the router takes the nets into clock gates and into the partitions for leaf
nets. After detailed routing, ``eco.tcl`` routes the trunk nets with any
wire below Metal4 again, and moves the cell nearest such a wire by a few
sites or rows until the rule report counts none. The usual cause is a pin
under a Metal4 strap or in the crowded pin columns at a partition's west
edge.

Routing
-------

Signals route on Metal2 to TopMetal1 with a layer adjustment of 0.3, and the
supply stays on TopMetal2 below 5 um. Before global routing ``post_cts.tcl``
places an ``sg13g2_antennanp`` just west of each partition input's halo,
level with the pin, and one beside each gate that a partition output drives
(321 diodes), because the antenna check sees a net across a partition's
edge only through the values that its abstract states. The clock pins get none, since a diode would make their nets leaf
nets. The router's own antenna repair runs after detailed routing. The rows
are then filled with plain fill cells, because decap cells break the kit's
rule M1.b beside routed Metal1.

The GDS is the flow's merge of the top's DEF with the kit's cells and the
partition's own GDS (``build/eet_plane/results/6_final.gds``). With
preliminary views the partitions have no GDS and stay empty frames.

Building and checking
---------------------

Run the steps from the repository's root:

=============================  ===========================================================
Target                         Result
=============================  ===========================================================
``make outline-top``           ``flow/tumut_eet/outline.mk`` from the partition's abstract
``make synth-top``             ``build/tumut_eet/synth/tumut_eet.v``
``make floorplan-top``         ``build/tumut_eet/results/2_floorplan.odb``
``make place-top``             placed database, DEF and ``reports/place.rpt``
``make cts-top``               clock tree, repair and partition diodes, ``4_cts.odb``
``make grt-top``               global routing with repair, ``5_1_grt.odb``
``make route-top``             detailed routing, clean-up and fill, ``5_route.odb``
``make finish-top``            ``6_final`` database, DEF, netlist, SPEF and merged GDS
``make views-top``             ``tumut_eet.gds``, ``.lef``, ``_slow/_typ/_fast.lib``,
                               ``.v``, ``.spef``, ``.sdc`` and ``_shift.sdc``
``make check-routed-top``      floorplan check and rule report on the routed top, picture
``make test-routed-checks``    both checks on broken copies of the routed top
``make extract-top``           both levels' wires at every corner, by the sign-off
``make flat-timing-top``       flat timing of both levels, both modes, slow and fast
``make insertion-delay-top``   latest clock pin of both levels and the partition pins
``make test-flat-top``         both scripts on bad inputs, which must fail
``make signoff-top``           the whole sign-off of the routed top
``make check-floorplan-top``   floorplan and scan check on the placed top
``make check-floorplan-plane``  the same check on the placed partition
``make rules-top``             manufacturability report on the placed top
``make test-checks``           both checks on broken copies, which must fail
``make early-top``             early sign-off on the placed DEF
=============================  ===========================================================

Each stage keeps its database, and a stage is redone only when the content
of its own files or of the stage before it changes. A new partition view
therefore redoes the whole top, from synthesis.

The top uses the partition's own abstract and timing views
(``build/eet_plane/results/eet_plane.lef`` and ``eet_plane_slow.lib``,
``_typ`` and ``_fast``) once the abstract has the outline of the partition's
``outline.mk``. Until then it uses preliminary ones in
``build/tumut_eet/plane_views``, written from a copy of the placed partition
(``make plane-views-top``): an abstract (``plane_abstract.tcl``) and a view
for each corner (``plane_timing.tcl``), each in a session of its own from the
partition's SDC without its driving cells. Timing on the preliminary views is
an estimate, since they carry ideal clocks and placement parasitics.
``PLANE_VIEWS=preliminary`` forces them.

``make flat-timing-top`` links the top's and the partition's routed netlists
and reads each level's wires as the sign-off extracts them at each corner,
the partitions by their instance path, because the sign-off times the top by
the partition's Liberty view alone. It fails on a negative setup or hold
slack in any mode and corner, or when over a tenth of the partition nets
carry no wire.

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
  ending on a synchronizer's first stage. A chain is followed through
  buffers and inverters. Before the chains are stitched this check is
  skipped and says so.

Results
-------

Routed on the 114-row partition's own views and signed off with the
release bars in the release runs of commit 6bc296e (SIGNOFF PASS, 31
checks):

===================================  ==============================================
Figure                               Value
===================================  ==============================================
die, core                            3024.00 x 1890.00 um, 3004.80 x 1859.76 um
placed cells, cell area              4,388 (fill and partitions aside), 99,652 um²
setup WNS, slow corner               +1.653 ns (func), +5.014 ns (shift), TNS 0
hold WNS, fast / slow corner         +0.099 ns / +0.316 ns, both modes
flat timing, both levels             setup +0.628 ns, hold +0.026 ns at worst
partition pins, latest clock pin     0.34 to 0.37 ns, 2.71 ns (slow corner)
router violations, DRC, LVS          0, 0, clean
antenna                              0 nets, and no marker of the kit's deck
IR drop, VDD / VSS                   0.14 % / 0.13 % (limit 1 %), an estimate
manufacturability report             PASS, 0 violations
floorplan check, routed              PASS, 9 of 9
===================================  ==============================================

The sign-off's DRC and LVS take each partition as a black box that its own
run has passed on the same GDS, which the levels check confirms. Metal
density was not checked, and no metal fill is laid. The run records *Top routing and sign-off* and *Release
1.0* have each run and the sign-off's summary.

.. image:: ../runs/tumut_eet_routed.png
   :alt: routed top, the partitions as frames, the clock trunk in the middle channel
