Partition placement: first runs
===============================

These runs took ``eet_plane`` at 48 templates from its first synthesis
through detailed placement. The figures in the first table and under Worst
paths are those of ``make all`` on a fresh clone at commit 581dab9, with six
threads, read from ``reports/place.rpt``. The two findings between them were
made on the first floorplans.

=================  ===================  ===================================
Figure             Value                Note
=================  ===================  ===================================
die                2403.36 x 378.00 um  25 periods of 15.12 um
core               2393.76 x 370.44 um
synthesized cells  12,642               1,831 registers
placed cells       15,211               1,864 registers and clock gates
cell area          235,246 um²          scan flops, port and repair buffers
utilization        53.9 %               of the core less the three SRAMs
setup WNS, slow    +0.004 ns            ideal clocks, placement parasitics
setup TNS, slow    0 ns
hold WNS, slow     -0.510 ns            not repaired before the clock tree
hold WNS, fast     -0.207 ns            not repaired before the clock tree
scan chains        458, 458, 458, 457   flops each
=================  ===================  ===================================

Outline
-------

The RTL synthesized to 12,642 cells, against the 15,000 that the plan
estimated, so 52 % of the free area needs far less than the planned 470 um
of height. The row of three SRAMs with 10 um gaps sets the width, and the
outline script solves the height, rounded up to whole periods of 15.12 um.
Synthesis gave 215,469 um² of standard cells with scan flops, 49.4 % of the
free core at 378 um. Port buffers and placement repair added 9 %, so the
placed partition stands at 53.9 % before the clock tree and hold buffers.

Metal5 straps on the reserved tracks
------------------------------------

The grid generator counts a strap's offset to its centre, not its lower
edge. The first grid took the offset for the edge, and every Metal5 strap
lay 0.5 um low, over a reserved track:

.. code-block:: text

   M5: {106.180/1.00/0.340 x 16.6-2385.8} {131.380/1.00/0.340 x 5.1-2394.2}

(centre, width and centre modulo 1.68 um). The offsets in ``pdn.tcl`` now
give the centre directly.

============================================  ==========  ==========
Figure                                        Before      After
============================================  ==========  ==========
strap centre above the reserved track         0.34 um     0.84 um
strap edge to the reserved track's centre     -0.16 um    0.34 um
manufacturability report, reserved tracks     not run     0 violations
============================================  ==========  ==========

Stock macro halo
----------------

The stock macro placer runs after ``macros.tcl`` and, with the platform's
halo of 40 um, laid soft blockages round the fixed SRAMs:

.. code-block:: text

   [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed
   macros by their halos, up to 40.0 um, and fill 59.7 % of the free rows
   instead of 47.8 %.

In a logic band 177 um tall that took over a fifth of the rows. ``macros.tcl``
draws its own 4 um halo under the pin edge, so ``MACRO_PLACE_HALO`` is now 0.

Worst paths
-----------

Setup is met at the slow corner, but only just. The worst path runs from
``u_window.columns[47]`` to ``u_matcher.g_pixel[1].g_template[24].count[0]``
through 20 cells, 18 logic levels and two repair buffers, and arrives at
8.08 ns against 8.09 ns required. Its last two gates, a
``sg13g2_nand3_1`` and a ``sg13g2_nor3_1``, drive 120 fF and 80 fF with
slews of 1.7 ns, because the placer put the count register 480 um west of
its cone (x = 1,465 um against 1,965 um). The next endpoint has 0.38 ns, and
the SRAM read paths into the capture registers have 0.66 ns and more. The
reset from the west pin reaches the pulse generator's registers at the east
end with 0.45 ns of recovery slack. No path of the RTL misses the period at
placement, and timing repair after the clock tree will size the two gates.

Checks
------

``check_placed.tcl`` was run once on a broken copy of the placed database
and a broken SDC: one port name that matches nothing, output delays on
``out_valid`` alone, the second SRAM moved onto the first and mirrored, the
third SRAM's ``VDDARRAY!`` cut off its net and the VSS straps removed. It
failed with exit code 1:

.. code-block:: text

   check: FAIL bad_func.sdc: [WARNING STA-0366] port 'scan_done' not found.
   check: FAIL constraints leave gaps:
   check: FAIL macro u_line_store.g_bank\[1\].u_memory.u_macro is PLACED, not fixed
   check: FAIL macro u_line_store.g_bank\[1\].u_memory.u_macro is in MX, not R0
   check: FAIL macro u_line_store.g_bank\[1\].u_memory.u_macro is off the manufacturing grid
   check: FAIL placement is not legal:
   check: FAIL supply pin u_line_store.g_bank\[2\].u_memory.u_macro/VDDARRAY! is not on a POWER net
   check: FAIL grid VSS:
   check: 9 failures

A second copy with the second SRAM fixed 100 um into the first gave
``macro ... overlaps u_line_store.g_bank\[0\].u_memory.u_macro`` and exit
code 1.

Not run
-------

The clock tree, timing repair, routing and the full sign-off were not run,
so hold is not repaired and every slack above rests on ideal clocks. The
kit's SRAM Liberty gives ``A_DOUT`` a maximum capacitance of 0.064 pF
(64 fF), the last load point of the pin's delay and slew tables. The flow
meets it by buffering the read data nets.
