Tumut-EET integration notes
===========================

Tumut-EET is delivered as one hard block, ``tumut_eet``, 3,024 by
1,890 um, with four copies of the partition ``eet_plane`` and twelve SRAMs
inside it. You place it between the raster controller on its west side and
the video PHYs on its east side, in orientation R0. The ports, their
functions and the reset behavior are given in *Tumut-EET interface*; the
block's structure and budgets are in *Tumut-EET specification*.

Pins
----

Signal pins sit on the west and east edges on Metal3. The clock pins are on
Metal5, on free tracks, because every clock net above the leaf-driving stage
must run on Metal4 and Metal5 only. This holds on your side of the pin too,
so route the clock nets to the block on Metal4 and Metal5.

=====================================================  ========================  ===================
Ports                                                  Edge                      Layer
=====================================================  ========================  ===================
``clk_core``                                           west, middle              Metal5, free track
``clk_stream``                                         west                      Metal5, free track
``rst_core_n``, ``rst_stream_n``                       west                      Metal3
``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``,    west                      Metal3
``s_axis_tready``
``status_*``                                           west                      Metal3
``scan_en``, ``test_mode``, ``scan_in[19:0]``          west                      Metal3
``beam_*``                                             east                      Metal3
``scan_out[19:0]``                                     east                      Metal3
``VDD``, ``VSS``                                       over the block            TopMetal2 straps
=====================================================  ========================  ===================

Reserved Metal5 tracks
----------------------

Metal5 tracks run at a pitch of 0.42 um from y = 0 of the block's outline,
and every fourth one, at y = 1.68·k um for k = 0, 1, 2 and so on, is left
empty across the whole block, with the spacing that a minimum-width wire on
it needs. The partitions are placed at y offsets that are multiples of
15.12 um, the least common multiple of the 3.78 um row and the 1.68 um
period, so their own reserved tracks (y = 1.68·k um from each partition's
origin) lie on the top's.

These tracks are kept for your routing across the block. Place the block at
a y offset that puts them on your own reserved tracks: a multiple of
1.68 um, and of 15.12 um if your standard-cell rows run through the block's
rows. The abstract leaves the tracks open on Metal5, and the block offers no
other routing resource across its area.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (the SRAMs' ``VDDARRAY``
is tied to ``VDD`` inside). Its supply pins are the horizontal TopMetal2
straps of the top level. Each strap is at most 5 um wide, or at least 5 um
from its neighbors, and your TopMetal2 must keep the same rule towards them:
5 um between TopMetal2 lines where one is wider than 5 um and they run side
by side for over 50 um.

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

The block's clock insertion delay is at most 5.1 ns at the slow corner
(1.08 V, 125 C), and the Liberty views give its value at each corner. Your
clock tree must balance it: the block's port registers should see the clock
at the same time as your registers that talk to them.

Every port budget is counted from the mean clock arrival at the block's port
registers, not from the clock pin. Because your tree balances the insertion
delay, the budgets below apply to your side of the ports as they are.

==============================  ==========  ===========  ===========
Ports                           Clock       Input delay  Output delay
==============================  ==========  ===========  ===========
``s_axis_*`` inputs             clk_stream  3.4 ns
``s_axis_tready``               clk_stream               3.4 ns
``beam_*``, ``status_*``        clk_core                 3.5 ns
other ports                     --          3.4 ns       3.5 ns
every port, shift               both        10.0 ns      10.0 ns
==============================  ==========  ===========  ===========

The budgets assume a ``sg13g2_buf_4`` driving each input and 15 fF on each
output. The setup uncertainty is 3% of the period and the hold uncertainty
50 ps.

What the chip provides
----------------------

* Both clocks, running whenever the block must leave reset.
* ``rst_core_n`` and ``rst_stream_n``, asserted asynchronously and each held
  low for at least 20 ns. Either one resets the whole block.
* Scan control. Hold ``test_mode`` high for the whole of a test, shift and
  capture, and low in functional mode. In shift, drive ``scan_en`` high and
  both clocks at 25 MHz. The 20 chains hold at most about 700 flops each.
* Routing on the reserved Metal5 tracks only, where it crosses the block.

Hand-off views
--------------

The project's Makefile builds every view from a clean checkout (``make
views-plane views-top``). Look in the
README for the state of sign-off before you take them.

=====================  ==================================================================
View                   Contents
=====================  ==================================================================
GDS                    the block's layout, partitions and SRAMs merged in
LEF                    the abstract: outline, pins, obstructions, reserved tracks open
Liberty                timing models of the block at the slow (1.08 V, 125 C), typical
                       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
Verilog netlist        the gate-level netlist of the top and the partition
SPEF                   the extracted parasitics of the top and the partition, per corner
SDC                    the block's constraints for the functional and the shift mode
rule script            ``flow/rules/``, the manufacturability rules, which report each
                       rule's violations on a routed database
=====================  ==================================================================

Run the rule script on your routed chip as well. It checks that no clock net
above the leaf-driving stage runs below Metal4, that every cell with five or
more signal pins has one site of padding on each side, and that no shape
lies on a reserved Metal5 track.
