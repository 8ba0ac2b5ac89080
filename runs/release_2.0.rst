Release 2.0: the wide-format derivative
=======================================

Release 2.0 takes lines of up to 16,376 pixels at the product's 115 MHz:
release 1.4's function and line-store schedule with a line store of 2,047
words in two 1024x64 SRAMs per partition, in new outlines at both levels.
Its function, constraints, outline derivation and floorplan are in
*Tumut-EET specification*, "Release 2.0: the wide-format derivative", and
what changes for an integrator in *Tumut-EET integration notes*. Sign-off
figures are recorded in ``runs/signoff.csv`` under ``eet_plane_wide`` and
``tumut_eet_wide``.

Floorplan
---------

Two floorplans were taken through placement, the tree and global routing
with the release flow of adafa73 (``make judge-candidate-wide-corners
judge-candidate-wide-west``), each with the units' registers steered by
regions for the first global placement only:

==========  ==============  ==============  =====================  ============  ==================
Candidate   Worst register  Worst register  Global-route overflow  Wire length   Matcher density,
            path, placed    path, global                           (um)          mean / peak,
            (slow, ns)      routing (ns)                                         placed / routed
==========  ==============  ==============  =====================  ============  ==================
corners     +1.314          +0.822          89 tracks on 72 gcell  1,668,911     0.51 / 0.76,
                                            edges, 123% at the                   0.52 / 0.81
                                            west SRAM's corner
west        +0.823          +1.718          2 tracks on 2 gcell    1,538,381     0.55 / 0.80,
                                            edges, 112% at most                  0.57 / 0.83
==========  ==============  ==============  =====================  ============  ==================

The worst paths of both run from the window's column registers into the
matcher's template counters; in the corners floorplan they lengthen after
the tree, and global routing overflows where the band under bank 0 meets the
middle region (the tightest gcells at x = 763 um, beside the SRAM's corner),
where every band signal into the matcher turns north. The west floorplan
keeps the matcher and the pulse table in one block, routes with 8% less
wire and almost no overflow, and its worst path after routing is a matcher
output into the pulse generator with 1.7 ns to spare; its matcher sits a
little denser (mean 0.57 against 0.52). The release takes the west
floorplan. Pictures: ``runs/eet_plane_wide_west_placed.png`` and
``runs/eet_plane_wide_corners_placed.png``.

Clock tree
----------

With the product's tree settings (buffers 160 um apart) the west partition's
tree had 27 levels, and its latest register was clocked 2.997 ns after the
partition's clock pin on the extracted wires (the layout of ef4e4e4,
on the extracted wires), over the partition's share of 2.8 ns. The trunk
runs 2,000 um from the west pin to the full-height block; with buffers
300 um apart the tree has 14 levels and the latest register is 2.10 ns
inside (flat insertion check). A buffer distance of 80 um gave the same
latency as 300 at the tree stage (2.14 against 2.11 ns) with twice the
levels.

Two rule faults came with the new trees: clock buffers whose input pin lay
under a Metal4 supply strap, between padded flops, so that the router
jogged the trunk on Metal2 or Metal3 and the routed clean-up found no place
to move them (two wires in the partition, one on the top's stream trunk).
``flow/scripts/clock_buffers.tcl`` moves such buffers after the tree to the
nearest free place with the pin clear (61 in the partition); the rule
report is then 0, 0, 0. At the top the router's antenna repair after
detailed routing had placed a diode against a padded flop, because that
session had not applied the rules' padding; the derivative's top applies
them before detailed routing.

Layouts
-------

=================================  ============================  =================================
Figure                             Partition ``eet_plane_wide``  Top ``tumut_eet_wide``
=================================  ============================  =================================
die                                2,403.36 x 461.16 um,         3,187.68 x 2,056.32 um,
                                   1,108,333 um2 (at most        6,554,890 um2, ratio 1.550 (at
                                   1,126,600)                    most 6,680,000, 1.55 to 1.65)
utilization                        52.1% (290,570 um2)           --
setup, slow corner                 +1.082 ns                     +1.814 ns
hold, fast corner                  +0.072 ns                     +0.086 ns
power, typical, bench workload     11.80 mW (at most 12.87)      51.13 mW (at most 55.32)
spares                             46 clusters, worst 125.0 um   9 clusters, worst 280.0 um
                                   (at most 150)                 (at most 300)
scan chains                        4 of 539 flops                167, 167, 165, 588 flops
=================================  ============================  =================================

Setup, hold and power are the record runs' figures (``eet_plane_wide`` at
checkout 3c731d4, ``tumut_eet_wide`` at 38e998e). The top is laid out whole
(``build/tumut_eet_wide_base``) and then takes its spare clusters on the
routed database as release 1.2's top did (``spare_eco.tcl``), with its own
site area and keep-out. Two changes made that stage serve the new outline:
a spare flop far from a free leaf now takes that leaf at up to 400 um rather
than a new leaf buffer on a trunk net, whose rerouting left wires below
Metal4; and where every stream-chain register near a cluster had a full
scan enable net, the flop takes the nearest scan enable net with a free
place.

Pictures
--------

``make picture-plane-wide`` and ``make picture-top-wide`` draw the routed
layouts of the release run from their DEFs, the partition's (SHA-256
4098d654) and the top's with its spares (204e82e1), and refuse a DEF with
any other hash (``make test-picture-wide``). The layouts were laid out again
for them on a checkout of a695ee3 (``make layout-plane-wide
views-plane-wide spares-plane-wide``, then ``make layout-top-wide``), and
both DEFs equal the release run's byte for byte. The SRAMs and partitions are
outlined and labelled, and the cells are coloured by unit. Only registers and
SRAMs keep their unit in the flat netlist's names, so every other cell takes
the unit of most of the cells it drives, nearest first, and a cell that
drives none of them takes the unit of its drivers. This colours 18,210 of
the partition's 18,264 connected cells, all but the antenna diodes at its
pins, and 4,543 of the top's 4,722. The 179 left at the top are the diodes
on the partitions' pins (133) and the buffers between the top's ports and
the partitions (46), which belong to no unit.

.. figure:: eet_plane_wide_routed.png
   :width: 100%

   The routed release 2.0 partition (``make picture-plane-wide``, DEF
   4098d654): both SRAMs from the west, the line store under bank 0 and
   the pulse generator under bank 1, the rest of the pulse generator and
   the matcher in the full-height block to the east.

.. figure:: tumut_eet_wide_routed.png
   :width: 100%

   The routed release 2.0 top (``make picture-top-wide``, DEF 204e82e1):
   the four partitions with their own cells, the stream FIFO, unpacker,
   decoder and configuration registers in the west column, the line timer in
   the middle channel, trapping and the framer in the east column.

Own checks
----------

On the layouts that both levels' sign-off runs read (partition of 3c731d4,
top of 38e998e):

==============================================  ==============================================
Check                                           Result
==============================================  ==============================================
floorplan, partition (``checks-plane-wide``)    PASS: 52.1%, 2 SRAMs R0 pins south, keep-out
                                                of each SRAM, 52 + 35 pins, 4 chains of 539;
                                                fails on a register beside an SRAM and on a
                                                count of three SRAMs
floorplan, top (``checks-top-wide``)            PASS: ratio 1.55, channels 37.80 um, halos,
                                                66 + 87 pins, TopMetal2 4.00 um
rule report, both inputs of both levels         0, 0, 0 (``rules-inputs-wide``)
flat timing, flat-only constraints              func slow setup +1.080 ns, fast hold +0.062 ns;
                                                shift slow setup +4.255 ns, fast hold +0.069 ns;
                                                on the top SDC alone -0.988 ns at the capture
                                                registers (``test-flat-exception-wide``)
insertion delay, slow                           3.268 ns at the latest register (at most 5.1);
                                                partition pins 0.878 to 0.954 ns (at most
                                                1.8); 2.095 to 2.104 ns inside each partition
                                                (at most 2.8; fails under 1.0)
scan shift, reset X                             PASS at both levels, RTL and netlists
A_DOUT endpoints                                partition 2 SRAMs, 128 pins, 128 endpoints;
                                                flat 8 SRAMs, 512 pins, 512 endpoints, each
                                                the D pin of its bank's capture register
                                                (``check-dout-endpoints-wide``)
reserved tracks in the abstracts                1,223 of 1,223 (top), 274 of 274 (partition)
hand-off timing                                 WNS within 0.3 ps of sign-off, every endpoint
                                                (5,575 func, 4,937 shift) within 0.8 ps, slow
                                                and fast
==============================================  ==============================================

Benches
-------

``make test-r20-bench`` at 8.695 ns: the top bench's twelve runs, ``wide``
among them, and the partition bench's six pass with the line store checker,
latency 4P + 12 and spread 0. ``make test-r20-locked`` passes the locked top
bench's twelve runs, ``widest`` among them, on the release 2.0 RTL. ``make
test-r20-wide-on-r14`` shows ``wide`` (status 0100 where 1000 is expected
after the W = 10,248 packet) and ``widths`` (7,928 errors from pair 6,145,
where release 1.4's SRAMs end) failing on release 1.4's RTL. The five faults
of ``make test-r20-faults`` each fail runs with a verdict; they are the
partition's sign-off faults too (5 of 5 passed). The twelve top runs took
about 21 s of wall time on a loaded machine, against the design's 20 s.

Sign-off
--------

=========================================  ==========  ================================
Run                                        Checkout    Verdict
=========================================  ==========  ================================
``eet_plane_wide`` ``--record``            3c731d4     SIGNOFF PASS, 31 passed
``tumut_eet_wide`` ``--record``            38e998e     SIGNOFF PASS, 31 passed
``eet_plane_wide`` ``--release``           f75236d     SIGNOFF PASS, 32 passed
``tumut_eet_wide`` ``--release``           e1b5314     SIGNOFF PASS, 32 passed
``eet_plane_wide`` ``--release``, clean    166ac38     SIGNOFF PASS, 32 passed
``tumut_eet_wide`` ``--release``, clean    166ac38     SIGNOFF PASS, 32 passed
=========================================  ==========  ================================

Release run
-----------

Release 2.0 is commit 166ac38. ``make signoff SIGNOFF_FLAGS=--release``
ran whole from a clean clone of 166ac38 with an empty build folder, in 150
min 50 s (457 min of user time, the flow pinned at 6 threads). It rebuilt
the starts of releases 1.0 to 1.3 (routed DEF SHA-256 be6c5a5e, ec689e69,
4e2e70d9, 6325b895, 32cfa42a, 5a913cf4) and release 1.4's partition
(050e6016) byte for byte, and laid out release 2.0 as in the project
checkout (partition 4098d654, base top 2c963bab, top with spares
204e82e1). Its verdicts and last lines::

    SIGNOFF PASS eet_plane_r14: 33 passed; not applicable: levels
    SIGNOFF PASS tumut_eet_r14: 32 passed; not applicable: frozen, faults
    dout endpoints: PASS, 2 SRAMs, 128 pins, 128 endpoints
    dout endpoints: PASS, 8 SRAMs, 512 pins, 512 endpoints
    PASS  faults       6 of 6 items passed, 204 s
    SIGNOFF PASS eet_plane_wide: 32 passed; not applicable: frozen, levels
    PASS  rtl          6 of 6 items passed, 2711 s
    SIGNOFF PASS tumut_eet_wide: 32 passed; not applicable: frozen, faults
    flat: func slow setup worst 1.080 ns total 0.000 ns at u_plane_m/u_pulse_generator.table_code[4]$_DFF_P_/D
    flat: func fast hold worst 0.062 ns total 0.000 ns at u_decoder.remaining[6]$_DFFE_PP0P_/SCD
    insertion delay: clk_core: 9315 clock pins, latest 3.268 ns at u_line_timer.lines_left[0]$_DFFE_PP0P_/CLK, PASS
    12 passed, 0 failed (29.9 s of simulation)
    signoff-2.0: every step passed
    signoff: every step passed

The figures of both levels equal those of the project checkout's runs
(partition setup +1.082 ns, hold +0.072 ns, 11.80 mW; top +1.814 ns,
+0.086 ns, 51.13 mW). The release run covers the nine-line ``wide`` page,
which came after the project checkout's release runs.

From the top's record run::

    PASS  lvs          10 of 10 items passed, 639 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  mutants      2 of 2 items passed, 1469 s
    SIGNOFF PASS tumut_eet_wide: 31 passed; not applicable: frozen, faults, record

CI
--

``.ci/run`` with no home folder, on a clean clone of adafa73: 12 steps
passed, 0 failed, in 17 min 20 s, beside a top sign-off's RTL check on the
same machine. Again on a clean clone of bdbf252, with the nine-line
``wide``: 12 passed, 0 failed, in 20 min 3 s (``function-wide`` 791 s in the
parallel group, ``flow-wide`` 93 s), the first half beside the top's
release sign-off. The layouts of releases 1.2 to 1.4 left CI for the
derivative's function checks with mutants and its partition through the
tree; ``make signoff`` rebuilds them.

Mutants
-------

The partition's sign-off mutants in the clean release run (166ac38): all
29 of 30 caught (2 proved equivalent and replaced), control 18 of 20 (2
set aside by rule), line and branch coverage 100%; survivors 3 (all), 103
and 109 (control). The top's: all 30 of 30 (2 proved equivalent), control
18 of 20, survivors 98 and 104, which *Testbenches*, Mutants that survive,
explains. Survivor 3, ``no_match_code`` without reset, is caught by the
partition's own bench, which is an extra bench and does not count at a
release. Earlier, in the project checkout's release run (f75236d): all 28
of 30, control 18 of 20. The survivors there and since:

- 21: bit 53 of bank 1's captured word inverted into staging. The case
  ``wide``'s whole 16,376-pixel page then had two lines, so bank 1 never
  held data in rows of age 2 to 7. The page now has nine lines, and
  ``wide`` ends in ``BENCH FAIL`` with 62 errors on the same damage (fault
  ``r20_bank1_bit`` in ``make test-r20-faults``). The partition's function
  checks run again on 0543eff (``signoff run signoff/eet_plane_wide.toml
  --only lock,design,bench,coverage,mutants``): mutants all 30 of 30
  caught, control 18 of 20, design and bench pass with the longer run.
- 103: ``line_groups > 1`` read as ``> 0`` at a line head, release 1.4's
  survivor, whose extra read reaches only masked pixels; the checker
  catches it (``tests/faults/r14_read_beyond_line.sh``).
- 109: ``line_start_in`` without reset. In reset the register still
  samples ``pixel_line_start``; a line start left over from the reset marks
  one stored row, which the page start that every page begins with clears
  before any pixel is inside. No port behaviour within the specification
  shows it, and sign-off's proof of the mutant ends at its conflict limit
  (``mutants/proofs/proof109.log``), so it stays a survivor (*Testbenches*,
  Mutants that survive). 3: ``no_match_code`` without reset, caught in the
  later run.

Not done
--------

- Mutants 103 and 109 (control) and 3 (all) survive the partition's release
  run, and 98 and 104 (control) the top's, within the bars (see Mutants).

- Metal density, the inside of the kit's SRAMs and glitch power are not
  checked, as in the product; power is a typical-corner estimate.
- The pictures' unit of a cell without a hierarchical name is inferred
  from the cells it drives and is not checked against the RTL's hierarchy.
- The spare stage's two new rules were needed by this top alone; release
  1.2's top takes neither (its clean-checkout rebuild is part of ``make
  signoff``).
