Top floorplan: first placements
===============================

These runs took ``tumut_eet`` from its first synthesis through placement,
with the preliminary abstract of the partition's floorplan. Each was
``make floorplan-top place-top`` with four threads, and the figures are those
of ``reports/place.rpt`` and the placer's log.

==================================  ======  =========  =========  ===========  =========  ==========
Run                                 Stage   WNS (ns)   TNS (ns)   hold (ns)    overflow   area (um²)
==================================  ======  =========  =========  ===========  =========  ==========
stock macro halos                   placed  -5.225     -209.2     +0.124       0.164      96,575
halos drawn by the script           placed  +1.763     0          +0.117       0.099      92,184
scan chains stitched                placed  +1.294     0          +0.051       --         92,309
15.12 um channels                   placed  +0.756     0          +0.057       --         92,444
preliminary partition views         placed  +0.610     0          +0.050       0.098      93,663
==================================  ======  =========  =========  ===========  =========  ==========

WNS and TNS are setup at the slow corner, hold is the fast corner's WNS,
all with ideal clocks and placement parasitics. No run was routed in the
flow, so there is no DRC count. Until the last row the partitions were black
boxes.

Stock macro halos
-----------------

The first placement reached a setup WNS of -5.2 ns, with chains of up to
seven repeaters inside the unpacker. Its cells were spread over the die's
edges (``u_fifo`` from x = 10 to 2,824 um), and the placer reported:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    82.092 %
   [INFO GPL-1003] Available Free Area        120530.7470

The stock macro placer runs after the partition script. Its halo came from
variables that the partition script had overwritten (``halo_x`` and
``halo_y``, in the same scope), and it laid soft blockages of up to 315 um
round the stack. The script's variables were renamed and
``MACRO_PLACE_HALO`` set to 0, since the script draws the halos itself.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
free area for placement      0.12 mm²    1.94 mm²
setup WNS, slow corner       -5.225 ns   +1.763 ns
setup TNS, slow corner       -209.2 ns   0 ns
===========================  ==========  ==========

Metal5 straps and the reserved tracks
-------------------------------------

With the track blockages made before the grid, the grid kept 5 of its
Metal5 straps on each net, no Metal5 to TopMetal1 via was made, and the
rails were cut off from the TopMetal2 pins:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 0 block pins.

The blockages were moved after the grid (``POST_PDN_TCL``). The grid then
connected, but the manufacturability report found 247 Metal5 shapes on
reserved tracks. They were straps that the grid generator lays in the middle
of a channel that lacks one supply, such as VDD at y = 952.48 to 953.48 um
over the track at 952.56 um. The Metal5 period was set to divide the
partition pitch (27 bands with the 30.24 um channels of these runs, 26 bands
with the 15.12 um channels that followed), so each channel holds both
supplies, and the report found none.

===========================  ==============  ===============  ==============
Run                          Metal5 straps   reserved-track   grid
                             (VSS)           shapes           connected
===========================  ==============  ===============  ==============
blockages before the grid    5               0                no
blockages after the grid     68              247              yes
period dividing the pitch    73              0                yes
===========================  ==============  ===============  ==============

Clock trunks on the router's layer range
----------------------------------------

A scratch session built a clock tree on the placed top, then routed it
globally and in detail, to see whether the router keeps the trunk nets on
Metal4 and Metal5. With the rule script's layer range alone, the report
found trunk wires on Metal2 and Metal3 outside the cells' pin access, on the
nets into clock gates and into the partitions' clock pins, which the router
takes for leaf nets. The hook ``tools/clock_trunk_layers.tcl`` gives every
trunk net the clock layers by name. The figures below use the report's
final count, in which shapes inside a connected cell's outline are pin
access. (The hook's commit message gives 239, the count of low segments
before that exemption.)

==========================  ===================  ====================  ===============
Route                       trunk nets           trunk wires below     router markers
                                                 Metal4
==========================  ===================  ====================  ===============
layer range alone           81                   84                    0
range and per-net hook      81                   0                     0
==========================  ===================  ====================  ===============

This was a scratch run outside the flow, without timing repair, fill or
antenna repair.

Not checked
-----------

The partitions were black boxes with no timing view, so no path into or
out of them was timed. The clock tree, routing, IR drop and the routed
rule report were not run.
