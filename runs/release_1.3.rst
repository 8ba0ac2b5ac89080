Release 1.3: isolated dots in metal
===================================

Release 1.3 adds the ``ISOLATED_DOT`` rule to the partition's pulse
generator (*Tumut-EET interface*, "Isolated dots") as a metal-only change on
the routed release 1.2 partition, made by ``make layout-plane-r13``. The
top's own layout is release 1.2's as released and takes the new partition's
views and GDS (``make layout-top-r13``). Where the change sits, the layers
it may use and the count of nets it reroutes are given in *Tumut-EET
specification*, "Release 1.3: isolated dots". Figures are from the runs named
with them; sign-off figures are recorded in ``runs/signoff.csv`` under
``eet_plane_r13`` and ``tumut_eet_r13``.

Start
-----

The stage copies the rebuilt routed release 1.2 partition only when its DEF
has the released SHA-256 (``6325b895...``, ``flow/scripts/start_check.sh``)
and stops otherwise; ``make test-start-check`` shows a copy with one filler
moved by a site stopping it. The start GDS's hash is written beside the copy
(``build/eet_plane_r13/start/start.sha256``); GDS files merged from one DEF
differ in their date records only, so it is recorded, not held. The top's
routed DEF is held to ``32cfa42a...`` the same way.

Spares used
-----------

Each node of the patch takes the free spare of its kind nearest the
registers it serves (``build/eet_plane_r13/eco/spares_used.csv``; the last
column is the farthest pin on any of its nets).

=================  ============  =====  =======  ===================  =========
Node               Spare         Kind   Cluster  Place (um)           Farthest
                                                                      pin (um)
=================  ============  =====  =======  ===================  =========
p0_low             c34_o21ai     o21ai  c34      2382.5, 194.7        61.5
p0_zero            c34_mux2      mux2   c34      2395.2, 194.7        82.4
p0_single          c34_nand2     nand2  c34      2377.9, 194.7        95.3
p0_drive           c34_buf_2     buf_2  c34      2378.2, 183.3        1,434.4
p1_low             c22_nor2      nor2   c22      2323.7, 119.1        92.9
p1_zero            c22_mux2      mux2   c22      2332.8, 115.3        55.0
p1_drive           c22_buf_2     buf_2  c22      2317.7, 111.5        1,320.6
dot_enable         c04_flop      flop   c04      888.7, 39.7          327.4
dot_enable_low     c04_inv_1     inv_1  c04      891.1, 35.9          194.5
p1_single          c16_nand2     nand2  c16      1004.6, 119.1        1,320.6
p0_dot             c16_mux2      mux2   c16      1008.0, 119.1        1,434.4
p1_dot             c04_mux2      mux2   c04      905.8, 39.7          290.6
p0_code_low        c16_inv_2     inv_2  c16      997.9, 111.5         105.5
p1_code_low        c16_inv_1     inv_1  c16      1003.0, 111.5        180.4
p0_code            c16_o21ai     o21ai  c16      1002.5, 119.1        194.5
p1_code            c04_o21ai     o21ai  c04      890.6, 43.5          187.4
=================  ============  =====  =======  ===================  =========

The flop's own clock gate (``spare_c04_clock_gate``) is the seventeenth
spare used: its GATE moved from its tie to ``NO_MATCH_CODE``'s write enable
(``_00245_``). The flop takes D from ``word_in[16]``'s tree (``net6142``,
68 um away), its reset from the reset tree (``net3741``, 35 um) and sits on
chain 0 ahead of ``no_match_code[3]``, whose scan enable (``net6148``) it
shares. No changed net exceeds the fanout limit of 8, so no spare buffer
splits one.

The density registers of both pixels stand at the partition's east end
(x = 2,360 um) and the code registers at x = 960 um, so each pixel's density
decode sits in a cluster beside the density registers and a spare BUF2
drives its result 1.3 to 1.4 mm west on Metal3 and Metal4. Pixel 1's lowest
density bit (``density_read[4]``) stands at x = 1,135 um, so its NAND2 is
taken beside the code registers.

.. figure:: eet_plane_r13_change.png
   :width: 100%

   The release 1.3 change in the partition (``make picture-plane-r13``):
   used spares red, the registers they read and drive blue, the changed
   nets' wires on Metal2 green, Metal3 orange and Metal4 purple. The SRAMs
   stand above, outside the picture's content.

Nets and layers
---------------

44 nets were routed again, the count that the specification gives: 16 new
nets, 14 start nets that only gain a load and keep their wires with a branch
added, 11 tie nets and 3 start nets that lose a pin. Their new wires
(``build/eet_plane_r13/eco/changed_layers.csv``): Metal2 834 um, Metal3
3,958 um, Metal4 409 um; 136 Via1, 144 Via2, 78 Via3; 35 Metal2 and 5
Metal3 patches. No wire, patch or via lies on Metal1, Via4 or above, which
the splice checks (``flow/scripts/splice_routes.py``, failing on a wire on
Metal5 and on a held net changed in ``make test-splice``).

Masks
-----

``make xor-r13`` compares each level's release 1.3 GDS with release 1.2's,
layer by layer over the flattened hierarchy (``flow/checks/gds_xor.py``).
Both levels pass, with changes only on the allowed layers:

==========  ======  =====================  =====================
Layer       GDS     Partition: shapes in   Top: shapes in the
                    the XOR, area (um2)    XOR, area (um2)
==========  ======  =====================  =====================
Via1        19/0    81, 1.37               324, 5.48 (four partitions)
Metal2      10/0    743, 167.48            2,972, 669.93
Via2        29/0    361, 5.85              1,444, 23.42
Metal3      30/0    754, 828.55            3,016, 3,314.20
Via3        49/0    80, 2.89               320, 11.55
Metal4      50/0    129, 86.46             516, 345.84
==========  ======  =====================  =====================

Every other layer, Metal1, Via4, Metal5, TopVia1, TopMetal1 and the base
layers among them, is unchanged at both levels (tables in
``build/eet_plane_r13/reports/xor.csv`` and ``build/tumut_eet_r13/reports/xor.csv``).

Timing of the changed paths
---------------------------

``make changed-timing-r13`` times every changed net before (release 1.2)
and after (release 1.3), on sign-off's extracted wires, as the worst slack
through any of its pins: setup at the slow corner and hold at the fast one,
in both modes (``build/eet_plane_r13/reports/changed_timing.rst``). It
fails below 0.30 ns of functional setup or below 0 of hold, where a repair
with spare cells would be needed; none was. An excerpt (ns, before /
after):

======================================  ===============  ==============  ===============
Net                                     func setup slow  func hold fast  shift hold fast
======================================  ===============  ==============  ===============
``u_pulse_generator.density_read[7]``   7.744 / 4.673    0.173 / 0.209   0.173 / 0.209
``eco13_p1_code`` (into ``code[12]``)   - / 4.673        - / 0.375       - / 0.375
``eco13_p0_code`` (into ``code[4]``)    - / 5.358        - / 0.352       - / 0.352
``eco13_dot_enable`` (the new flop)     - / 6.746        - / 0.219       - / 0.219
``_00245_`` (the write enable)          4.666 / 4.577    0.639 / 0.507   0.639 / 0.507
``net3741`` (reset tree)                2.099 / 2.033    0.631 / 0.605   -
``u_pulse_generator.no_match_code[8]``  7.196 / 7.162    0.182 / 0.105   0.182 / 0.105
======================================  ===============  ==============  ===============

The long wires cost about 3 ns of the density registers' 7.7 ns of setup
slack; the partition's worst path is elsewhere and stays at +1.078 ns. The
chain net that the flop cuts keeps 0.105 ns of hold in shift. The layout
tool's timer ignores the SDC's ``-reference_pin`` and read the reset port's
removal at -0.137 ns; OpenROAD, which sign-off's reading agrees with, reads
+0.605 ns, so this report runs in OpenROAD (``tools/README.rst``).

Sign-off
--------

Both levels were signed off with ``--record`` in the project checkout, then
with ``--release`` by ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, a clone of 56472f4 with an empty build folder. That run rebuilt
every start byte for byte (routed DEF SHA-256: release 1.0 partition
be6c5a5e and top ec689e69, release 1.1 top 4e2e70d9, release 1.2 partition 6325b895 and top
32cfa42a) and the release 1.3 partition as in the project checkout
(5a913cf4). The partition passed (SIGNOFF PASS, 33 passed, ``levels`` not
applicable); the top passed 31 checks, ``lock``, ``rebuilt``, ``record``
and ``levels`` among them, and failed on ``frozen`` and the goals it
measures, the open tool rows below (SIGNOFF FAIL). Every other step of
the run passed, the own checks and hand-off views included, and it ended
"signoff: FAIL in signoff-top-r13" after 80 minutes. The first clean run of
``make signoff`` had stopped after two minutes, because the release 1.0
partition's GDS was not built before the ECO's merge needed it (release
1.2's ``make signoff`` had the same hole and was never run whole); the
recipe now builds it first, and runs every step after a failed one.

=============================  ==============  ==============  ===============
Figure                         Release 1.2     Release 1.3     Goal (1.3)
=============================  ==============  ==============  ===============
partition setup, slow (ns)     +1.078          +1.078          >= +0.30
partition hold, fast (ns)      +0.064          +0.064          >= 0
partition shift setup / hold   +31.444/+0.092  +31.444/+0.094  >= 0
partition power (mW)           10.94           10.95           <= 11.05
partition cells added,         --              0, 0, 0, 0      0
removed, resized, moved
partition nets rerouted        --              44              <= 44
top setup, slow (ns)           +1.645          +1.645          >= +0.30
top hold, fast (ns)            +0.099          +0.099          >= 0
top shift setup / hold (ns)    +4.004/+0.099   +4.004/+0.099   >= 0
top power (mW)                 47.50           47.52           <= 47.98
flat setup / hold (ns)         +1.078/+0.032   +1.078/+0.032   >= +0.30 / 0
insertion delay (ns)           2.749           2.749           <= 5.1
static IR drop, partition      0.13%           0.13%           <= 2%
=============================  ==============  ==============  ===============

The partition's run passes every check, ``frozen`` with ports, pins, pin
order, outline, placement, base layers, clock tree and the layers Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 against the routed release
1.2 partition; ``equiv`` proves the spare mapping against the synthesized
patched RTL and ``rtl`` against the patched RTL; ``faults`` shows the four
faults of the rule caught (density taken as at most 2, the center ignored
and the enable ignored by the bench, a reset value of 1 by the partition
bench). The top's run passes every check but ``frozen`` and the goals that
it measures: release 1.3 keeps the top's routed DEF byte for byte, and the
check stops on a start equal to the final layout ("frozen.start is the
final layout itself"). Those items stand open as tool rows in ``tb/pending``,
with the start check (the routed DEF's SHA-256 equal to release 1.2's)
standing in.

Own checks on the release 1.3 databases (``make checks-plane-r13
checks-top-r13 rules-inputs-r13 handoff-top-r13``): floorplan (partition
52.1%, the same cells; top channels 22.68 um; routing layers of both),
rule report 0/0/0 on the database and on the DEF of both levels, flat
timing of both modes at both corners, insertion 2.749 ns (partition pins
0.339 to 0.366 ns), scan shift through the 20 chains with partition chain 0
at 556 flops (34 spare flops off the chains), the reset X check with the new
register on both netlists and the RTL, the abstracts' reserved tracks
(1,124 of 1,124, 256 of 256), and the hand-off timing check (WNS within
0.8 ps, every endpoint within 1.2 ps, 5,577 functional and 4,939 shift
endpoints, slow and fast).

The release run's verdict lines, from its log (the partition, then the
top's failing checks):

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  routing      6 of 6 items passed, 291 s
   PASS  drc          3 of 3 items passed, 353 s
   PASS  rtl          6 of 6 items passed, 977 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 77 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eet_plane_r13: 33 passed; not applicable: levels

   ERROR frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        9 of 14 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ... [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tumut_eet_r13 (not signed off): 31 passed; failed: frozen, goals; not applicable: faults

What failed on the way
----------------------

* A first whole sign-off of the partition (run ``signoff_try1``, on the
  first routing) failed ``frozen``: each of four start nets that only gained
  a load (``_00245_``, ``net6142``, ``center_read[0]``, ``center_read[1]``)
  had been routed again whole, and its Via4 and Metal5 wires had gone. A
  net that only gains loads now keeps its wires and gets a branch, and the
  XOR shows Metal5 and Via4 unchanged.
* The same run failed ``frozen`` on Metal1 for 36 new Via1s, although the
  GDS XOR found Metal1 unchanged: each Via1's bottom enclosure lies inside
  its cell's Metal1 pin. The frozen check's layers hold Via4 and above, and
  the XOR holds Metal1 (*Tumut-EET specification*, "Release 1.3: isolated
  dots").
* Holding the other nets in the layout tool by copying their wires into
  special wires through its wire path iterator lost most segments and every
  patch; the router then read 20,286 violations, min area and spacing on
  the held nets. The routing copy is now written from the DEF's text
  (``flow/scripts/hold_nets.py``). Its reader refused a held patch with two
  odd sides (ODB-0421); grown by one unit it was off the 5 nm grid (707
  violations); grown by one grid step it is clean.
* The first branches found no access point on their tap pins (DRT-0073),
  shut in by the net's own held via: the copy leaves those vias out.
* The extractor read ``density_read[1]`` as open (sign-off ``parasitics``)
  where a branch drew the tap pin's via a second time; the splice drops a
  statement that the start's wires already hold.
* The first ``--record`` run failed ``routing`` (Via1 cut short) and
  ``drc`` (V1.a) on ``density_read[7]``, whose branch put its via 50 nm
  beside the start's via on the same pin. Such a via is now left out and a
  Metal2 stub joins the branch to the start via.
* The floorplan check failed ``routing_layers`` on the changed database,
  read from a DEF that carries no routing layer settings; they are copied
  from the start database (``flow/eet_plane/metal_layers.tcl``).
* With the used spares taken out, six kinds have a register beyond 150 um
  of a free spare of that kind (``make spares-plane-r13``): inverters
  184.6 and 173.8 um, NAND2 170.1, OR-AND-invert 186.3, MUX2 182.5, the
  flop 156.4 um, near the code registers and the pulse table. The 150 um
  reach held for release 1.2's full set; after a fix it is reported, not
  held.
