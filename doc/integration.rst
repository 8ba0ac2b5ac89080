Tumut-EET integration notes
===========================

Tumut-EET is delivered as one hard block, ``tumut_eet``, 3,024 by
1,890 um (5.715 mm²), with four copies of the partition ``eet_plane`` and
twelve SRAMs inside it. You place it in orientation R0 between the raster
controller on its west side and the video PHYs on its east side, at a y
offset that is a multiple of 1.68 um, so that its reserved Metal5 tracks lie
on yours, and of 15.12 um if your standard-cell rows run through the
block's rows. The ports, their functions and the reset behavior are given in
*Tumut-EET interface*; the block's structure and budgets are in *Tumut-EET
specification*.

Every figure in these notes comes from the release runs named in the
README's table and in *Tumut-EET releases*, section Targets and results of
releases 1.0 to 1.2, on the layout of the release commit, unless a figure
names another run.

Release 1.5: power recovery
---------------------------

Release 1.5 is release 1.3's 115 MHz product laid out again for lower
power: the same function, outline, ports, pins, pin order, reserved tracks,
clocks, modes and constraint files, and the same latency (four line periods
and 12 cycles). Both levels are new layouts, so every view is new. It drops
into the chip where release 1.3 sits. For you it changes:

=====================  =============================================================
View                   Release 1.5 against release 1.3
=====================  =============================================================
power                  the sign-off's figure on the bench workload at the typical
                       corner is 6.23 mW for each partition (10.95 mW) and
                       28.18 mW for the block (47.52 mW). The sign-off weighs
                       each SRAM state by the product of the SRAM pins' duties,
                       which reads release 1.5's read cycles low; with the states
                       counted by cycle the estimate is 8.48 mW and 37.21 mW
                       (run record *Release 1.5: power recovery*). Use that
                       estimate for your supply budget
clock gating           the partitions and the top's trapping and framer stop their
                       registers' clocks in idle cycles, and the matcher and pulse
                       generator in every cycle that brings their registers no new
                       value (*Tumut-EET specification*, Release 1.5). Every gate's
                       test enable is ``scan_en``, so scan shift clocks every
                       register as before.
                       The supply current per cycle now follows the page: it drops
                       in line blanking and page gaps
SDC                    ``tumut_eet_func.sdc`` and ``tumut_eet_shift.sdc`` are
                       written from release 1.3's constraints; the gates' enables
                       are timed as clock-gating checks inside the block
timing views           new for both levels; insertion delay 3.77 ns at the slow
                       corner (release 1.3: 2.75 ns), within 5.1 ns, and 0.55 to
                       0.59 ns up to each partition's clock pin
pins, abstract (LEF)   ``tumut_eet.lef``: the same pins and shapes as release 1.3's
                       (``make check-pins-r15``); 1,124 of 1,124 reserved Metal5
                       tracks open, and 256 of 256 in ``eet_plane.lef``
scan chains            each partition's chains hold 559, 559, 559 and 556 flops
                       (release 1.3: 556, 555, 555 and 554); the top's own chains
                       hold 168, 167, 164 and 588
spare lists            ``eet_plane_spares_1.5.csv`` (35 clusters, all free) and
                       ``tumut_eet_spares_1.5.csv`` (9 clusters, all free)
GDS, netlist, SPEF     new at both levels; take the release 1.5 files
=====================  =============================================================

The release 1.5 views land in ``build/tumut_eet_r15/results`` and
``build/eet_plane_r15/results``, made by ``make handoff-top-r15`` and
``make views-plane-r15``.

Release 2.0: the wide-format derivative
---------------------------------------

Release 2.0 is a block of its own for wide-format engines, with lines of up
to 16,376 pixels (*Tumut-EET interface*, "Line width in release 2.0"). Its
function is release 1.4's at the product's 115 MHz clock. The ports,
registers, clocks, modes, constraint file names, four scan chains per
partition and hand-off views per corner are those of the product. It does
not drop into the place of the product, because both levels have new
outlines and pin positions. You place it in R0 at a y offset that is a
multiple of 1.68 um, and of 15.12 um if your rows run through the block, as
before. The figures below are from both levels' record runs and the hand-off views
of f75236d (``runs/release_2.0.rst``). For you it changes:

=====================  =============================================================
View                   Release 2.0 against release 1.3, the 115 MHz product
=====================  =============================================================
outline                ``tumut_eet`` 3,187.68 by 2,056.32 um (6.555 mm², ratio
                       1.550), against 3,024 by 1,890 um. ``eet_plane`` 2,403.36 by
                       461.16 um, against 430.92 um high. The partitions stand at
                       x = 302.40 um and y = 45.36 (k), 544.32 (y), 1,043.28 (m) and
                       1,542.24 um (c)
pins                   the same ports on the same edges and layers, in the product's
                       order, at the positions in the table below
reserved tracks        every fourth Metal5 track, at y = 1.68·k um, as before:
                       k = 1 to 1,223 in ``tumut_eet.lef`` and 1 to 274 in
                       ``eet_plane.lef``; ``make check-abstract`` finds 1,223 of 1,223
                       and 274 of 274 open
Metal5 straps          the top's own straps repeat every 33 bands (55.44 um), in
                       bands 9 and 13, where the product's repeat every 30; the
                       partition keeps bands 3 and 18 of every 30. Every strap lies
                       between two reserved tracks
clocks                 ``clk_core`` at 8.695 ns, ``clk_stream`` at 7.518 ns and
                       scan shift at 25 MHz, as the product; insertion delay 3.27 ns
                       at the slow corner, against the limit of 5.1 ns
SDC                    ``tumut_eet_func.sdc`` and ``tumut_eet_shift.sdc``, written
                       from the product's top constraints, which the derivative
                       keeps. If you time the block flat, use
                       ``constraints/tumut_eet/flat_func_wide.sdc``, which adds the
                       line store's two-cycle SRAM read paths inside the four
                       partitions; without it the 512 capture registers read up to
                       0.988 ns short at the slow corner
power                  at most 55.32 mW for the block and 12.87 mW for each
                       partition at 115 MHz (typical corner, bench workload);
                       the block takes 51.13 mW and each partition 11.80 mW
scan chains            twenty, numbered as in the product: four per partition, of
                       539 flops, and the top's own four, of 167, 167, 165 and 588
                       flops (the last on ``clk_stream``)
spare lists            ``eet_plane_spares_2.0.csv`` and ``tumut_eet_spares_2.0.csv``
GDS, netlist, SPEF     new at both levels, with two 1024x64 SRAMs in each partition
                       in place of three 512x64 ones
=====================  =============================================================

The pins are on Metal3, the clocks on Metal5. At the top they stand six
tracks (2.52 um) apart, centred on the middle of each edge, as in the
product. In the partition they stand five tracks (2.10 um) apart, centred
on the band under the SRAMs. The positions are those of the release
layouts' floorplan logs.

=============================================  ======  ==========  ==============================
Ports                                          Edge    Layer       Position (um)
=============================================  ======  ==========  ==============================
``tumut_eet``: ``status_*``, ``rst_core_n``,   west    Metal3      66 pins, y = 946.26 to
``rst_stream_n``, ``s_axis_*``, ``scan_en``,                       1,110.06
``test_mode``, ``scan_in[19:0]``
``tumut_eet``: ``clk_core``                    west    Metal5      y = 1,029.00
``tumut_eet``: ``clk_stream``                  west    Metal5      y = 1,054.20
``tumut_eet``: ``beam_*``, ``scan_out[19:0]``  east    Metal3      87 pins, y = 919.80 to
                                                                   1,136.52
``eet_plane``: ``pixel_*``, ``rst_core_n``,    west    Metal3      52 pins, y = 8.82 to 115.92
``scan_en``, ``test_mode``, ``scan_in[3:0]``,
``config_*``
``eet_plane``: ``clk_core``                    west    Metal5      y = 68.04
``eet_plane``: ``out_*``, ``scan_out[3:0]``    east    Metal3      35 pins, y = 26.46 to 97.86
=============================================  ======  ==========  ==============================

The supplies are as in the product: ``VDD`` and ``VSS`` on horizontal
TopMetal2 straps over the block, and TopMetal1 straps in the partition.
The release 2.0 views land in ``build/tumut_eet_wide/results`` and
``build/eet_plane_wide/results``, made by ``make handoff-top-wide`` and
``make views-plane-wide``. Each corner has its Liberty view and SPEF as in
the product.

Release 1.4
-----------

Release 1.4 is the 135 MHz grade of release 1.3 for a 70-page engine: the
same function, outline, ports, pins, pin order and reserved tracks, and the
same latency in core cycles (four line periods and 12 cycles). The
partitions are laid out again at 7.407 ns; the top's own layout is release
1.3's, byte for byte (routed DEF SHA-256 32cfa42a). It drops into the chip
where release 1.3 sits. The 115 MHz grade stays release 1.3. For you it
changes:

=====================  =============================================================
View                   Release 1.4 against release 1.3
=====================  =============================================================
clock                  ``clk_core`` at 7.407 ns (135 MHz), setup uncertainty 0.261 ns,
                       hold 0.05 ns, 5% derates; ``clk_stream`` (7.518 ns) and scan
                       shift (40 ns) as before
SDC                    ``tumut_eet_func.sdc`` is written from
                       ``constraints/tumut_eet/func_135.sdc``: the new period, and
                       the crossings and reset inputs bounded at 7.4 ns (release
                       1.3: 7.5 ns); ``tumut_eet_shift.sdc`` is unchanged. If you
                       time the block flat, use
                       ``constraints/tumut_eet/flat_func_135.sdc``, which adds the
                       line store's two-cycle SRAM read paths inside the four
                       partitions; without it the capture registers (768 in all)
                       read up to 1.23 ns short at the slow corner
timing views           ``tumut_eet``'s functional arcs (``s_axis_*``, ``beam_*``,
                       ``status_*``) are release 1.3's within 0.1 ps; clock to
                       ``scan_out`` moves by up to 410 ps slow and 164 ps fast, and
                       ``scan_in`` setup by up to 132 ps fast, since the partitions'
                       chains were stitched again. In ``eet_plane.lef``'s timing
                       views ``pixel_line_start`` and ``pixel_page_start`` setup
                       grow by 1.01 and 0.96 ns slow, because they now also start a
                       line-store read
pins, abstract (LEF)   the same pins, shapes and obstructions; 1,124 of 1,124
                       reserved Metal5 tracks open in ``tumut_eet.lef`` and 256 of
                       256 in ``eet_plane.lef``
power                  56.49 mW for the block at 135 MHz (each partition 13.04 mW), against
                       47.52 mW (10.95 mW) at 115 MHz; typical corner, bench workload
scan chains            each partition's chains hold 556, 556, 556 and 555 flops
                       (release 1.3: 556, 555, 555 and 554); the top's own chains
                       are unchanged
spare lists            ``eet_plane_spares_1.4.csv``: the partition's 35 clusters
                       in new places, all free; ``tumut_eet_spares.csv`` unchanged
GDS, netlist, SPEF     the partition's are new; take the release 1.4 files. Every
                       mask inside the partitions changes
=====================  =============================================================

The release 1.4 views land in ``build/tumut_eet_r14/results`` and
``build/eet_plane_r14/results``, made by ``make handoff-top-r14`` and
``make views-plane-r14``.

Release 1.3
-----------

Release 1.3 adds one behaviour: ``ISOLATED_DOT``, bit 16 of each plane's
``NO_MATCH_CODE``, reset 0 (*Tumut-EET interface*, "Isolated dots"). Your
driver must write bit 16 as 0 to keep release 1.2's codes; software that
wrote unused bits as 1 now turns the rule on. The change is in the
partitions' metal alone (run record *Release 1.3: isolated dots in metal*),
on release 1.2's base masks. For you it changes:

=====================  =============================================================
View                   Release 1.3 against release 1.2
=====================  =============================================================
masks                  Via1, Metal2, Via2, Metal3, Via3 and Metal4 change, inside
                       each partition only; every other layer, Metal1, Via4,
                       Metal5, TopVia1 and TopMetal1 among them, and every base
                       layer are release 1.2's (``make xor-r13``)
pins, abstract (LEF)   ``eet_plane.lef``: the same pins, shapes, antenna figures and
                       obstructions; the power pins ``VDD`` and ``VSS`` come first in
                       the file, because the changed database was read from its DEF
timing views           partition arcs within 12.6 ps at the slow corner and 5.3 ps at
                       the fast one, except clock to ``scan_out[1]`` (72.1 ps slow,
                       26.6 ps fast) and to ``out_code[7]``, ``out_code[11]``,
                       ``out_code[5]`` and ``scan_out[3]`` (16.7 to 33.7 ps slow):
                       new wires now run beside their nets. In ``tumut_eet``'s views
                       the same ports move (clock to ``scan_out[4p+1]`` by 72.1 ps
                       slow, up to 48.7 ps fast) and every other arc is within
                       16.6 ps slow and 5.1 ps fast; the views follow the routed
                       top within 16 ps (``make model-compare``)
scan chains            each partition's chain 0 (``scan_in[4p]``) gains the
                       isolated-dot flop ahead of ``no_match_code[3]``: 556, 555,
                       555 and 554 flops (555, 555, 555, 554); the top's own four
                       chains are unchanged (167, 168, 165 and 588)
configuration          ``NO_MATCH_CODE[16]``, written with the word, between pages
spare lists            ``eet_plane_spares_1.3.csv`` marks the 17 spares used (16
                       cells and the flop's clock gate) with their new nets;
                       ``tumut_eet_spares.csv`` is unchanged
GDS, netlist, SPEF     the partition's: 44 nets routed again, no cell added, moved
                       or resized; take the release 1.3 files. The top's DEF is
                       release 1.2's byte for byte (SHA-256 32cfa42a)
=====================  =============================================================

The release 1.3 views land in ``build/tumut_eet_r13/results`` and
``build/eet_plane_r13/results``, made by ``make handoff-top-r13`` and
``make views-plane-r13``.

Release 1.2
-----------

Release 1.2 adds spare cells for metal-only fixes and changes no function.
The partitions are laid out again in their release 1.0 outline, ports and
pins, and the top is release 1.1's with the spares added around its cells
(run record *Release 1.2: spare cells*). For you it changes:

=====================  =============================================================
View                   Release 1.2 against release 1.1
=====================  =============================================================
pins, abstract (LEF)   the same pins, shapes, obstructions and reserved tracks
                       (1,124 of 1,124 open); only the antenna areas of some pins
                       differ
timing views           port arcs move by up to 233 ps at the slow corner and 95 ps at
                       the fast one: the scan ports most, by the delay cells at
                       ``scan_in[16]`` and ``scan_in[19]`` and the partitions' new
                       trees, ``status_framing_error``'s clock to output by up to
                       161 ps at the largest load, the stream ports by up to 101 ps
                       (the leaf of ``s_axis_tready`` arrives 66 ps later); every
                       other arc within 35 ps. The views follow the routed top within
                       16 ps (``make model-compare``); take the release 1.2 views
SDC                    the same constraints; the mean arrival of ``clk_core`` at the
                       typical corner is 1.582 ns (1.579 ns) and of ``clk_stream``
                       0.468 ns (0.462 ns), with new reference pins
scan chains            the top's own four chains hold 167, 168, 165 and 588 flops
                       (165, 165, 163, 585): each gained its spare flops; the
                       partitions' chains are unchanged in length (555, 555, 555,
                       554)
spare lists            new: ``tumut_eet_spares.csv`` and ``eet_plane_spares.csv``
GDS, netlist, SPEF     35 spare clusters in each partition, ten at the top, four new
                       leaf buffers and two delay cells; take the release 1.2 files
=====================  =============================================================

The release 1.2 views land in ``build/tumut_eet_r12/results`` and
``build/eet_plane_r12/results``, made by ``make handoff-top-r12`` and
``make views-plane-r12``.

Release 1.1
-----------

Release 1.1 changes one behaviour: a configuration word at a reserved
address that is not zero now sets ``status_config_error`` (*Tumut-EET
interface*, "Stream beats"). Your driver must write reserved words as zero,
the gaps of a full packet included. The change is an ECO of 28 cells on the
routed release 1.0 top (run record *Release 1.1: reserved configuration
words*), and the partitions are those of release 1.0. For you it changes:

=====================  =============================================================
View                   Release 1.1 against release 1.0
=====================  =============================================================
pins, abstract (LEF)   unchanged: ``tumut_eet.lef`` is the same file byte for byte
timing views           every port arc within 1.6 ps at every corner (the widest is
                       the early clock to ``status_*`` at the slow corner, 3.051
                       against 3.050 ns)
SDC                    the same constraints; the mean arrival of ``clk_core`` at the
                       typical corner is 1.579 ns (1.578 ns), and its reference pin
                       is ``u_decoder.write_data[19]$_DFF_P_/CLK`` on the same
                       gated branch
GDS, netlist, SPEF     28 cells added in the top's decoder and 92 nets routed again;
                       take the release 1.1 files
=====================  =============================================================

The release 1.1 views land in ``build/tumut_eet_eco/results``, made by
``make handoff-eco``, and the release 1.0 views stay in
``build/tumut_eet/results``, made by ``make views-top``.

Metal-only changes
------------------

From release 1.2 both levels hold spare clusters, listed in the hand-off
views ``eet_plane_spares.csv`` and ``tumut_eet_spares.csv`` with each
instance, its cell, role, cluster, clock, place, whether it is free or used
and what its inputs are on. A cluster holds two inverters, two buffers, a NAND2, a NOR2, an
AND-OR-invert, an OR-AND-invert, an XNOR2, a MUX2, a scan flop with reset
and three tie cells, and in a partition a clock gate held off in front of
the flop (*Tumut-EET specification*, "Spare cells"). Every
register has a complete cluster on its own clock within 150 um in a
partition and 300 um at the top, x plus y.

To make a fix in the metal layers alone:

1. Choose the clusters nearest the logic that changes, with the reach
   table (``make spares-plane-r12`` or ``make spares-top-r12``), and take
   the cells from the list. Leave the tie cells in place.
2. Cut each input of a chosen cell from its tie cell and connect it to the
   nets of the fix. Inputs that the fix leaves unused stay tied.
3. For a new state bit at the top, connect the spare flop's D to the new
   logic and its Q to the loads. Its clock, reset, scan data and scan enable
   are already wired, and its Q keeps driving the next register on its
   chain, so the chain order in the scan hand-off stays as it is. In a
   partition, also move the clock gate's GATE from ``tielo_1`` to the
   write enable of the register that the bit belongs with (release 1.3 takes
   ``NO_MATCH_CODE``'s) or, for a bit written every cycle, to ``tiehi``,
   and link the flop into the nearest chain: take the scan data
   net of a register nearby on the flop's SCD, drive that register's SCD
   from the flop's Q, and put the flop's SCE on that register's scan enable.
   Then the chain order in the scan hand-off gains the flop.
4. Route only the changed nets, keep every cell where it stands, and
   check the base layers against the previous release (the frozen check's
   ``base_layers``). A net that only gains a load keeps its wires and takes a
   branch, so that its wires on kept layers stay as they are. Compare each
   level's GDS with the previous release's layer by layer (``make
   xor-r13`` shows how).
5. Make the spare list again. It marks each cell you took as used and gives
   its new nets in place of the ties, and the reach table then counts only
   the free spares, so you can see whether every register is still in reach
   of each kind.

A spare flop at the top hangs on a leaf of the tree that is not balanced for
it: its clock arrives within 29 ps of the registers beside it
(``build/tumut_eet_r12/reports/spare_skew.rpt``). Time the fix with that
arrival, not with an ideal one.

Pins
----

Signal pins sit on the west and east edges on Metal3, on tracks 2.52 um
apart and centred on the middle of each edge. The clock pins are on Metal5,
each on the middle track of a free band, because every clock net above the
leaf-driving stage must run on Metal4 and Metal5 only. This holds on your
side of the pin too, so route the clock nets to the block on Metal4 and
Metal5.

=====================================================  ======  ==========  ========================
Ports                                                  Edge    Layer       Position (um)
=====================================================  ======  ==========  ========================
``status_*``, ``rst_core_n``, ``rst_stream_n``,        west    Metal3      y = 863.10 to 1,026.90
``s_axis_*``, ``scan_en``, ``test_mode``,
``scan_in[19:0]``
``clk_core``                                           west    Metal5      y = 945.00
``clk_stream``                                         west    Metal5      y = 970.20
``beam_*``, ``scan_out[19:0]``                         east    Metal3      y = 836.64 to 1,053.36
``VDD``, ``VSS``                                       over    TopMetal2   horizontal straps
                                                       the
                                                       block
=====================================================  ======  ==========  ========================

Reserved Metal5 tracks
----------------------

Metal5 tracks run at a pitch of 0.42 um from y = 0 of the block's outline,
and every fourth one, at y = 1.68·k um for k = 0, 1, 2 and so on, is left
empty across the whole block, with the spacing that a minimum-width wire on
it needs. The partitions stand at y offsets that are multiples of 15.12 um,
the least common multiple of the 3.78 um row and the 1.68 um period, so
their own reserved tracks lie on the top's. These tracks are kept for your
routing across the block, and the block offers no other routing resource
across its area below TopMetal2.

Abstract
--------

The abstract (LEF) gives the outline, the pins as the layout tool writes
them, and obstructions that close every layer the block uses, except for
the reserved Metal5 tracks and the space between the TopMetal2 supply
straps.

=========  ==========================================================================
Layer      In the abstract
=========  ==========================================================================
Metal1     obstructed over the whole outline
Metal2     obstructed over the whole outline
Metal3     obstructed over the whole outline, signal pins on the west and east edges
Metal4     obstructed over the whole outline
Metal5     obstructed in strips 1.06 um high, open in a band 0.62 um high centred on
           every reserved track, the two clock pins
TopMetal1  obstructed over the whole outline
TopMetal2  not obstructed, the ``VDD`` and ``VSS`` straps as pins
=========  ==========================================================================

Each Metal5 band is one minimum-width wire (0.20 um) with the minimum Metal5
spacing (0.21 um) on both sides, as the technology LEF gives them, which is
also the clearance that the block's own Metal5 keeps. A wire of the minimum
width on the track's centre line meets the spacing to the strips on either
side if your router takes obstructions as minimum-width shapes
(``USEMINSPACING OBS ON``, the LEF default, which the technology LEF keeps).
A router that takes a strip's own height of 1.06 um as its width applies
0.24 um and finds the tracks closed, so check that setting if the tracks
look blocked. The bands at y = 0 and y = 1,890 um are open on their inner
half. The clock pins lie between two bands, 0.64 um clear of a wire on
either neighbouring track.

``make check-abstract`` lays a minimum-width Metal5 wire along every
reserved track from the west edge to the east edge (k = 1 to 1,124 for the
block, 1 to 256 for the partition) and fails if any Metal5 obstruction or
pin comes nearer than 0.21 um. Both hand-off abstracts pass it.
``make test-abstract`` shows it failing on the abstract that the layout
tool writes with whole-layer obstructions (all 1,124 tracks blocked), on a
copy with a pin moved onto a track, and on unreadable files.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (the SRAMs' ``VDDARRAY``
is tied to ``VDD`` inside). Its supply pins are horizontal TopMetal2 straps
over the whole block, 4.0 um wide, with ``VDD`` and ``VSS`` alternating
every 15.12 um, so 11.12 um lies between neighbouring straps. Your
TopMetal2 lines may run there. Keep the kit's minimum TopMetal2 spacing of
2.0 um (TM2.b) to the straps, and 5.0 um (TM2.bR) where your line is wider
than 5.0 um and runs beside a strap for over 50 um. A line of up to 5.0 um
fits between two straps, and a wider one cannot run between them for more
than 50 um.

Inside the block the partitions take their supply on vertical TopMetal1
straps, which are their supply pins and are tied to the top's TopMetal2.
You only meet these pins if you build a partition alone.

The block's static IR drop is within 3% per rail, 1.0% in the top level and
2.0% in the partitions, counted from its TopMetal2 pins. Your own drop to
those pins comes on top of it.

Clocks and port budgets
-----------------------

==============  ============  ==========  =================================
Clock           Functional    Shift       Notes
==============  ============  ==========  =================================
``clk_core``    115 MHz       25 MHz      8.695 ns
``clk_stream``  133 MHz       25 MHz      7.518 ns, asynchronous to the core
==============  ============  ==========  =================================

Every port budget is counted from the mean clock arrival at the block's
registers, not from the clock pin. Your clock tree must balance the block's
insertion delay, so that the block's port registers see the clock at the
same time as your registers that talk to them, and the budgets below then
apply to your side of the ports as they are.

==============================  ==========  ===========  ============
Ports                           Clock       Input delay  Output delay
==============================  ==========  ===========  ============
``s_axis_*`` inputs             clk_stream  3.4 ns
``s_axis_tready``               clk_stream               3.4 ns
``beam_*``, ``status_*``        clk_core                 3.5 ns
other ports                     --          3.4 ns       3.5 ns
every port, shift               both        10.0 ns      10.0 ns
==============================  ==========  ===========  ============

The budgets assume a ``sg13g2_buf_4`` driving each input and 15 fF on each
output. The setup uncertainty is 3% of the period and the hold uncertainty
50 ps.

Insertion delay
~~~~~~~~~~~~~~~

The block's clock insertion delay is at most 5.1 ns at the slow corner
(1.08 V, 125 C). The mean arrival at the block's own registers is the
reference of the port budgets, and the hand-off SDCs name it at every
corner:

==============  =========  ===========  ========  =============================
Clock           Slow (ns)  Typical      Fast      Latest register, slow (ns)
==============  =========  ===========  ========  =============================
``clk_core``    2.532      1.578        1.048     2.714
``clk_stream``  0.736      0.462        0.308     0.810
==============  =========  ===========  ========  =============================

The latest ``clk_core`` register includes the partitions' own trees, which
the top reaches in 0.34 to 0.37 ns at the slow corner, against a budget of
1.8 ns.

Resets
------

``rst_core_n`` and ``rst_stream_n`` are asserted asynchronously and
released through a two-flop synchronizer in each clock domain. Either pin
resets the whole block. Hold each one low for at least 20 ns, with both
clocks running whenever the block must leave reset.

Scan
----

Hold ``test_mode`` high for the whole of a test, shift and capture, and low
in functional mode. In shift, drive ``scan_en`` high and both clocks at
25 MHz. The chains are as follows:

==========  ==============  ==========================  =======
Chains      Clock           Flops                       Length
==========  ==============  ==========================  =======
0 to 3      ``clk_core``    partition ``u_plane_c``     555, 555, 555, 554
4 to 7      ``clk_core``    partition ``u_plane_m``     555, 555, 555, 554
8 to 11     ``clk_core``    partition ``u_plane_y``     555, 555, 555, 554
12 to 15    ``clk_core``    partition ``u_plane_k``     555, 555, 555, 554
16 to 18    ``clk_core``    top level                   165, 165, 163
19          ``clk_stream``  top level                   585
==========  ==============  ==========================  =======

``scan_in[n]`` enters chain n on the west edge and ``scan_out[n]`` leaves it
on the east edge. The chains have no lockup latch between clock domains,
because no chain crosses one.

Timing hand-off
---------------

You time the block in one of two ways: flat, from its netlist, the
extracted wires of each corner and the partition's Liberty views, or as one
cell, from the block's own Liberty views. Both take the stand-alone SDCs,
one for each mode.

Constraints
~~~~~~~~~~~

The project's constraints find the mean clock arrival with a helper of the
sign-off tool, which you do not have. ``make views-top`` therefore writes
``tumut_eet_func.sdc`` and ``tumut_eet_shift.sdc`` by
``flow/tumut_eet/handoff_sdc.tcl``, which reads the routed top at the slow,
typical and fast corners on their extracted wires, sources the project's
SDC as the sign-off does, and writes it again with each mean-arrival
reference resolved to an explicit ``-clock`` and ``-reference_pin``. Each
file begins with a header that names the source SDC, the database, the
commit and the mean arrival at every corner. A reference pin serves every
corner, where a number would be right at one corner only. When you time the
block as one cell, the reference pins do not exist: count the budgets from
the clock pin plus the mean arrival of the table above at your corner.

Parasitics
~~~~~~~~~~

Use the extracted wires of each corner, ``tumut_eet_slow.spef``,
``_typ.spef`` and ``_fast.spef``. They are extracted as sign-off extracts
them, with the kit's rules, the vias' resistance, and 1.12 and 0.88 times
the capacitance at the slow and fast corners. The flow's own single SPEF
gives vias under a third of that resistance and serves every corner, and on
the layout signed off at commit c009d98 it moved the worst slack by up to
133 ps (shift mode, slow corner, setup), so it is not handed off.

Checking the hand-off
~~~~~~~~~~~~~~~~~~~~~

``make check-handoff-timing`` times each mode at the slow and fast corners,
each in a fresh OpenSTA session that reads only the hand-off netlist, the
kit's and the partition's Liberty, the corner's SPEF and the hand-off SDC.
It compares the setup and hold WNS, and the slack of every endpoint that the
whole sign-off lists (5,557 in the functional mode, 4,919 in shift), with
the sign-off's for the same mode and corner, and fails on any difference
over 10 ps. Only the choice of reference pin can move the slack here, by
about 1 ps, while a wrong reference or budget moves it by 50 ps and more. It
first requires the routed DEF and the partition views to be those that the
sign-off recorded, and the netlist to hold every cell of the DEF that has a
signal pin. ``make test-handoff`` shows it failing on an input delay 50 ps
longer, on stream budgets counted from the clock port, on a missing
reference pin, a missing SPEF, a sign-off record without its figure or with
an unreadable one, another DEF, a foreign instance and a missing register.
The typical corner is not compared.

The hand-off netlists keep the antenna diodes that the layout places beside
the partitions' pins, because their pins load the nets (about 1.1 fF each).
Without them the endpoint slack of the reset paths into the partitions came
out up to 38 ps better than the sign-off's on this layout.

.. include:: ../runs/handoff_timing_1.2.rst

Liberty views against the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-compare`` times the block's Liberty view, as one cell in a
wrapper with the block's ports, against the routed netlist on its extracted
wires, at each corner, in the functional mode. The view's arcs start at the
clock pins, so both sessions read the functional SDC without its reference
pins, with every port delay and clock uncertainty set to zero. Setup is
then the period less the worst setup slack, hold the negated hold slack,
and clock to output the period less the setup slack (late) or the hold
slack (early), all from the clock pin's edge.

The views are written on the same extracted wires, one corner a session,
and follow the routed top to within 16 ps on every port arc (release 1.2). They are
slightly pessimistic on the clock to output. The insertion delay of a view
is its clock tree path across every sink, while the routed figure is the
earliest and latest arrival at the port registers, so the two are not the
same quantity. The ``clk_core`` figures of the view include the partitions'
sinks, rest on the partition's Liberty view, and are estimates.

.. include:: ../runs/model_compare_1.2.rst

Hand-off views
--------------

The project's Makefile builds every view from a clean checkout. Look in
*Tumut-EET releases*, in the section of your release, for the state of
sign-off before you take them.

=====================  ==========================  =====================================================
View                   Make target                 Contents
=====================  ==========================  =====================================================
GDS                    ``views-top``               ``tumut_eet.gds``, partitions and SRAMs merged in
LEF                    ``views-top``               ``tumut_eet.lef``, the abstract with the reserved
                                                   tracks open
Liberty                ``views-top``               ``tumut_eet_slow.lib``, ``_typ.lib``, ``_fast.lib``
                                                   at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
Verilog netlist        ``views-top``,              ``tumut_eet.v`` and ``eet_plane.v``
                       ``views-plane``
SPEF                   ``views-top``,              ``tumut_eet_slow.spef`` and so on, and the
                       ``views-plane``             partition's ``eet_plane_slow.spef`` and so on
SDC                    ``views-top``               ``tumut_eet_func.sdc`` and ``tumut_eet_shift.sdc``,
                                                   stand-alone
partition views        ``views-plane``             ``eet_plane.lef`` and ``eet_plane_*.lib``, for
                                                   timing the block flat
rule script            ``flow/rules/``             the manufacturability rules, which report each
                                                   rule's violations on a routed database
=====================  ==========================  =====================================================

The targets build release 1.0's top views in ``build/tumut_eet/results``.
``make handoff-eco`` runs the same targets on the ECO'd top and puts release
1.1's in ``build/tumut_eet_eco/results``. The partition's views are in
``build/eet_plane/results`` for both releases.

Running the rule script on your chip
------------------------------------

The rule script checks that no clock net above the leaf-driving stage runs
below Metal4, that every cell with five or more signal pins has one site of
padding on each side, and that no shape lies on a reserved Metal5 track. It
uses OpenROAD's Tcl commands and database alone. Load your routed chip from
an OpenROAD database, or from its DEF with the LEF files that it needs:

.. code-block:: sh

   RULES_DESIGN=chip.odb openroad -exit flow/rules/report.tcl
   RULES_DESIGN=chip.def RULES_LEFS="tech.lef cells.lef tumut_eet.lef" openroad -exit flow/rules/report.tcl

It prints how many clock and trunk nets it found, one line a rule, and
exits with 1 when any rule is broken. The clock nets are the nets of ports
named ``clk_core`` and ``clk_stream``, every net typed as clock (``USE
CLOCK`` in a DEF) and every net behind a buffer, an inverter or one of the
kit's clock gates (``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``) on them. Your
chip's clock ports will have other names, so make sure that your DEF types
your clock nets as clock, as OpenROAD's clock tree does.

A clock net that reaches the clock pin of a hardened block counts as a trunk
only if you name the block as one with a tree of its own. Name
``tumut_eet``, and every hardened block of your own with a tree inside it,
in ``RULES_TRUNK_BLOCKS``:

.. code-block:: sh

   RULES_TRUNK_BLOCKS="tumut_eet" RULES_DESIGN=chip.def RULES_LEFS="tech.lef cells.lef tumut_eet.lef" \
       openroad -exit flow/rules/report.tcl

Name every hardened block of yours whose clock pins are leaves, a PHY say,
in ``RULES_LEAF_BLOCKS``. The nets to its clock pins are then leaf nets and
left unchecked, as at an SRAM:

.. code-block:: sh

   RULES_TRUNK_BLOCKS="tumut_eet" RULES_LEAF_BLOCKS="my_phy" RULES_DESIGN=chip.def \
       RULES_LEFS="tech.lef cells.lef tumut_eet.lef my_phy.lef" openroad -exit flow/rules/report.tcl

The report then prints ``trunk blocks tumut_eet`` and ``leaf blocks
my_phy``, and a name that no loaded library has adds a ``note`` line.
Without the settings only ``eet_plane`` is named. Every placed hardened
block with a clock pin that neither list names, the kit's SRAMs
(``RM_IHPSG13_*``) aside, fails the report: it counts in the line ``rule
named_blocks`` and gets an ``offender named_blocks`` line with its instance
and master, so a chip that forgets to name ``tumut_eet`` fails rather than
passing with its clock trunk unchecked. A block named in both lists is an
error: the report prints ``error: ...`` and ``result FAIL error`` and exits
with 1. In a Tcl session, call ``manufacturability::trunk_blocks
{tumut_eet}`` and ``manufacturability::leaf_blocks {my_phy}``, or give
``-trunk_blocks`` and ``-leaf_blocks`` to ``manufacturability::report``,
instead. ``make test-trunk-blocks`` shows each case on a small chip around
the abstract with its clock into ``clk_core`` on Metal4 and on Metal2:
``tumut_eet`` in neither list fails on both layers, as a trunk block the
Metal2 clock fails the clock rule and the Metal4 one passes, as a leaf
block both pass, and in both lists the report fails with the error.

The script reads the layout tool's database and OpenROAD's DEF alike. On the
release 1.0 and 1.1 layouts both inputs give the same clock and trunk nets,
net by net, and the same violations (``make rules-inputs-table``, run record *Rule
script clock nets*):

=========  ====================  ==========  ==========  ============  ============  ===============  ======
Level      Input                 Clock nets  Trunk nets  clock_layers  cell_padding  reserved_tracks  Result
=========  ====================  ==========  ==========  ============  ============  ===============  ======
eet_plane  layout tool, .odb     587         281         0             0             0                PASS
eet_plane  OpenROAD, DEF + LEFs  587         281         0             0             0                PASS
tumut_eet  layout tool, .odb     287         115         0             0             0                PASS
tumut_eet  OpenROAD, DEF + LEFs  287         115         0             0             0                PASS
1.1 top    layout tool, .odb     287         115         0             0             0                PASS
1.1 top    OpenROAD, DEF + LEFs  287         115         0             0             0                PASS
=========  ====================  ==========  ==========  ============  ============  ===============  ======

The last two rows are the ECO'd top of release 1.1, whose partitions are
those of release 1.0.

``make rules-inputs-table`` makes this table for any layout and fails where
the inputs disagree on a trunk net or on the clock rule's count. For another
top, such as an ECO'd one, give its database, and the DEF is taken from the
same folder:

.. code-block:: sh

   make rules-inputs-table RULES_TOP=eco/results/6_final.odb RULES_PLANE= RULES_TABLE=build/rules/eco_table

``RULES_PLANE`` names the partition's database (empty leaves it out),
``RULES_TOP_DEF`` and ``RULES_PLANE_DEF`` name a DEF elsewhere, and
``RULES_PLANE_LEF`` names the partition abstract that the top's DEF is read
with. ``RULES_TRUNK_BLOCKS`` and ``RULES_LEAF_BLOCKS`` reach every report. The table, each report,
each level's net list and the differences land in ``RULES_TABLE``.

Not checked
-----------

* Metal fill and density: no fill is laid, and the sign-off's decks ran
  without the density rules.
* The inside of the kit's SRAMs, which DRC and LVS take as black boxes.
* Glitch power: the power figures come from a run without cell delays.
* The typical corner in the hand-off timing check.
* An earlier version of these notes gave 115 clock nets for the routed top's
  DEF in OpenROAD against 150 in the layout tool's database. The 150 could
  not be reproduced. On the release 1.0 layouts the rule script as released
  gives, net by net, 287 clock and 115 trunk nets on the top and 587 and 281
  on the partition from both inputs, and 115 is the top's trunk count. The
  inputs do differ in the pins' clock type, which the layout tool's
  database takes from Liberty and the LEFs leave out, and the script uses
  none of it. A DEF whose nets lost ``USE CLOCK`` gave only 106 clock and 45
  trunk nets on the top, because the nets behind the clock gates were clock
  nets only by their type. The script now follows the clock through the
  gates and gives 287 and 115 there too (run record *Rule script clock
  nets*).
