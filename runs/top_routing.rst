Top routing and sign-off
========================

These runs took ``tumut_eet`` from the new outline for the 438.48 um
partition through the clock tree, global and detailed routing, the routed
clean-up, fill and GDS to the whole sign-off. Each was ``make finish-top``
(from ``make place-top`` where the floorplan changed) with six threads on
six pinned cores, on the partition's own views of its routed run. The flow's
figures come from ``reports/6_finish.rpt``, the stage logs and the rule
report. Each stage took seconds, and the whole flow from synthesis to the
merged GDS about 1.5 minutes.

=========================================  ======  ========  ========  =========  ========  =====  ==========
Run                                        Stage   WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um²)
=========================================  ======  ========  ========  =========  ========  =====  ==========
new outline, rows cut by the default       routed  +1.50     0         +0.09      0         0      --
own trunk in the channel                   cts     --        --        --         --        --     --
rows to the partitions' edges, own trunk   cts     +1.36     0         +0.10      --        --     --
stock tree through the channel             routed  +1.61     0         --         0         928    --
rows 2.40 um and 1.00 um from partitions   routed  +1.58     0         +0.09      0         0      99,964
new partition views, repeaters 160 um      cts     --        --        --         --        --     --
repeaters 450 um                           routed  +1.67     0         +0.08      0         0      98,968
sign-off, first whole run                  final   +1.623    0         +0.079     --        0      98,968
sign-off, second whole run                 final   +1.623    0         +0.079     --        0      98,968
=========================================  ======  ========  ========  =========  ========  =====  ==========

WNS and TNS are setup at the slow corner, hold is the fast corner's WNS,
overflow is that of global routing at its end, DRC is the router's count
after detailed routing (sign-off: the kit's deck), and area is the standard
cell area without fill or partitions. The flow's figures are on propagated
clocks and the flow's SPEF, the cts rows on placement wires. The runs before
the last two were made on the working tree between commits 8a5f1a2 and
37dcbf8, the last flow run at commit 1e7700c and the sign-off run at commit
a103b07, the second at commit c009d98 on the same layout (a rebuild from
the clock tree gave the same DEF and netlist). The commit that recorded the
sign-off figures names another commit by mistake.

Rows in the channels
--------------------

With the flow's default, ``cut_rows`` took every row out of the 15.12 um
channels, so nothing could be placed there. The tree builder ran the trunk
to the east column round the north margin, and a trunk of seven buffers
placed by hand in the channel stopped the clock tree stage:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (5).
    clk_core_trunk_1
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Cut without margins, the rows reached the partitions, and their Metal1
rails touched the partitions' outlines: detailed routing left 928 shorts,
all on Metal1 at a partition's edge. ``rows.tcl`` now cuts with margins of
2.40 um in x and 1.00 um in y, which keeps the two middle rows of each
channel, and detailed routing closed with none.

The own trunk
-------------

A hand-placed trunk in the channel, with ``-clk_nets`` naming the root nets,
the east tap and each clock gate's net, was built but not balanced: the
builder balanced each listed net alone.

================================  ==================  ==================
Figure (slow, placement wires)    own trunk           stock tree
================================  ==================  ==================
partition pins                    1.45 to 1.68 ns     0.77 to 0.83 ns
top registers                     3.72 to 5.60 ns     2.35 to 2.89 ns
east trunk                        channel             channel
================================  ==================  ==================

Once the channel had rows, the stock tree took the channel by itself, with
its repeaters in the row at y = 941 um, so the own trunk was dropped.

Repeater spacing
----------------

After the partition's views were written again, the top was synthesized
again, and with repeaters every 160 um the tree came out much later:

.. code-block:: text

   [INFO CTS-0901]  Latency 1992.3 - 3962.4 ps, skew 1970.2 ps
   [WARNING CTS-0946] These families add 28 % to the latency of the tree.

The trunk to the east column took 16 repeaters, the east registers came out
late, and the tree delayed every other sink to match, the partition pins to
2.09 ns, over the specification's 1.8 ns. Three spacings were tried on the
same placement:

=======================  =================  ==================
``CTS_BUF_DISTANCE``     partition pins     top registers
=======================  =================  ==================
160 um                   2.09 ns            3.59 to 4.16 ns
300 um                   0.88 ns            2.40 to 2.97 ns
450 um                   0.37 to 0.40 ns    1.93 to 2.46 ns
=======================  =================  ==================

The flow keeps 450 um, and ``post_cts.tcl`` now stops when a partition pin
passes 1.8 ns.

Clock trunks below Metal4
-------------------------

After detailed routing the rule report found short Metal3 wires on 11 to 12
trunk nets, each just outside a cell's pin access: pins under a Metal4
strap, pairs of abutted tree cells, and cells in the crowded pin columns at
the partitions' west edges. Routing the nets again changed nothing.
``eco.tcl`` moves the net's cell nearest each wire along its row, up to
30 um, or into the next rows, keeps a move only if it leaves fewer wires,
and takes up to three passes. An earlier run moved a buffer 30.72 um out of
a pin column. The last clean-up moved seven cells by one to twelve sites:

.. code-block:: text

   eco: 7 clock trunk nets with wire below Metal4
   eco: clkbuf_leaf_6__0137_ moved by 0.96 um and 0 rows, 0 wires of clknet_2_0__f__0137_ left
   eco: 0 clock trunk wires below Metal4 remain

Sign-off
--------

The first whole sign-off ran at commit a103b07 with ``-j 6`` on six cores,
from 14:37 to 15:22, most of it in the comparison with the RTL (45 min).
Its summary:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 63 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  clocks       16 of 16 items passed, 76 s
   PASS  routing      6 of 6 items passed, 233 s
   PASS  lvs          10 of 10 items passed, 368 s
   PASS  ir           2 of 2 items passed, 372 s
   PASS  drc          3 of 3 items passed, 714 s
   FAIL  mutants      2 of 3 items passed, 784 s
           fail pending/*: nothing fails under the pending row tumut_eet:mutants: remove the row
   PASS  rtl          6 of 6 items passed, 2693 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail eet_plane: build/eet_plane/signoff/report.json says FAIL
   SIGNOFF FAIL tumut_eet (not signed off): 28 passed; failed: mutants, levels

================================  ==================================================
Figure                            Value
================================  ==================================================
die, core                         3024.00 x 1890.00 um, 3004.80 x 1859.76 um
placed cells, cell area           4,348 (fill and partitions aside), 98,968 um²
setup WNS, slow corner            +1.623 ns (func), +4.778 ns (shift)
hold WNS, fast corner             +0.079 ns, both modes
clock arrival, slow corner        2.38 ns mean at the port registers, skew 0.10 ns
router violations, DRC, LVS       0, 0, clean (partitions as black boxes)
antenna                           0 nets
IR drop                           VDD 0.110 % (1.31 mV), VSS 0.306 % (3.67 mV)
power                             47.1 mW, 43.6 mW of it in the four partitions
================================  ==================================================

The mutants row stood in the bench's pending list, which was dropped while
the run went on, and mutants alone then passed on the routed top. levels
failed because the partition's own whole sign-off on the same GDS said FAIL
at the time. It passed at 15:38, on the GDS that the top merges, and the
second whole run, at commit c009d98 from 15:39 to 16:24, ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  rtl          6 of 6 items passed, 2710 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tumut_eet: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal the first run's.

The sign-off times the top by the partition's Liberty views. The flat run
of both levels (``make flat-timing-top``, same database and the sign-off's
wires) gave:

=============  =============  ===========
Mode, corner   setup WNS      hold WNS
=============  =============  ===========
func, slow     +0.290 ns      +0.054 ns
func, fast     +2.977 ns      +0.046 ns
shift, slow    +4.778 ns      +0.054 ns
shift, fast    +6.505 ns      +0.046 ns
=============  =============  ===========

The worst setup path lies inside a partition (its matcher). The worst hold
path runs from ``scan_in[16]`` into the top's decoder, and reads 33 ps
below the sign-off's figure because its input delay counts from the mean
clock arrival, which the flat run takes over the port registers of both
levels (0.906 ns against the top's 0.998 ns). ``make insertion-delay-top`` found the partition
pins at 0.37 to 0.39 ns and the latest clock pin of both levels at 2.56 ns,
against 1.8 ns and 5.1 ns. ``make check-routed-top`` passed the floorplan
check (channels of 15.12 um, TopMetal2 lines at most 4.00 um wide) and the
rule report with no violation.

``make antenna-top`` ran the kit's antenna deck, in a copy that credits no
diode under 0.16 um², on the merged GDS in about nine minutes, and found no
marker.

Not checked
-----------

Metal density was not checked by the sign-off, and no metal fill is laid.
The partitions' inside is checked by their own run, which the top's DRC and
LVS take as passed.

Clean-checkout sign-off
-----------------------

A ``make signoff THREADS=8`` from a clean clone at commit e694dcc passed the
partition's whole sign-off (SIGNOFF PASS, 28 passed) and then stopped in the
top's clock tree stage:

.. code-block:: text

   tree: u_plane_c/clk_core at 1.834 ns
   Error: cts.tcl, 90 tree: u_plane_c/clk_core at 1.833955 ns, over 1.8 ns

The same happened at six threads (commit 5208ff6), so the thread count was
not the cause. ``signoff-plane`` writes no views, so the top found no
partition abstract of the routed outline and fell back to the preliminary
views from a placed copy; on them the tree builder balanced the partition
pins against a different internal latency. CI never met this, because its
partition step writes the views first. ``make signoff`` now runs
``views-plane`` before the top (commit e38ca94), and ``post_cts.tcl`` still
stops the flow when a partition pin passes 1.8 ns. The thread count stays
pinned at six, where the signed-off layouts were built.

The rebuild from the same clean clone, with the views written first, gave
SIGNOFF PASS for the partition at commit 5208ff6 and for the top at commit
e38ca94 (30 passed, the levels check reading the partition's pass in the
same clone), with the same figures as the runs above. The project's own
checks then passed on that layout at commit 541aec7: flat timing
(func slow setup +0.290 ns, hold +0.046 ns at the fast corner), insertion
delay (latest clock pin 2.560 ns, partition pins 0.368 to 0.387 ns), the
routed floorplan and rule reports, scan shift through every chain and the
reset X checks. The partition's whole sign-off was not repeated after the
Makefile fix, since its RTL, scripts and layout did not change.
