# Tumut-EET

Tumut-EET is the smoothing and color-trapping edge enhancer in the video path
of a color laser printer controller. It takes halftoned 1-bit cyan, magenta,
yellow and black planes from the raster controller on a 32-bit AXI4-Stream,
matches each pixel's 9x9 neighbourhood against 64 edge templates, widens
lighter planes under darker edges, and sends each of the four beam
modulators two 8-bit pulse codes per core cycle. It is built on IHP SG13G2 as
one top level, `tumut_eet`, holding four copies of the hardened partition
`eet_plane` (one per toner plane, each with three 512x64 SRAMs as its line
store), in two grades: 115 MHz (release 1.3) and 135 MHz (release 1.4).
Release 2.0 is the wide-format derivative at 115 MHz: lines of up to 16,376
pixels, with two 1024x64 SRAMs in each partition, in new outlines. Release
1.5 (commit fe84117) is the 115 MHz product laid out again for power.

<img src="runs/tumut_eet_routed.png" width="600" alt="Routed top level: four partitions stacked c, m, y, k, the stream interface in the west column, trapping and the framer in the east column">

See the [specification](doc/specification.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst)
and the [release guide](doc/releases.rst), which holds every release.

## Targets and results

Release 1.3 figures are from its release runs (the record runs at a75d622
and 9dd6b73, the release run of a clean clone of 56472f4), and release 1.4
figures from its record runs at b45df9f and the release run of a clean clone
of 2d7df63, all recorded in [runs/signoff.csv](runs/signoff.csv),
[runs/release_1.3.rst](runs/release_1.3.rst) and
[runs/release_1.4.rst](runs/release_1.4.rst), unless a row names another
run. The partition is `eet_plane_r13` or `eet_plane_r14`, and the top is
release 1.2's routed top with that partition (`tumut_eet_r13`,
`tumut_eet_r14`). Release 2.0 (commit 166ac38) figures are from the record
runs of `eet_plane_wide` (checkout 3c731d4) and `tumut_eet_wide` (checkout
38e998e), its own checks and hand-off views on the same layouts, and the
release run of a clean clone of 166ac38, which rebuilt the same layouts
byte for byte and gave the same figures, in
[runs/release_2.0.rst](runs/release_2.0.rst). Release 1.5 figures are from
the `--release` runs of `eet_plane_r15` and `tumut_eet_r15` in a clean
clone of fe84117 (routed DEFs f362d2a0 and 1de70eac, the same figures as
the earlier runs at bcc4f3a and f3dc35e), and the own checks and hand-off
views on the same layouts, in [runs/release_1.5.rst](runs/release_1.5.rst).
"Flat" is both levels' netlists timed together on the
wires that sign-off extracts. SRAM timing comes from the kit's Liberty at
each corner.

| Target | Limit | 115 MHz, release 1.3 | 115 MHz, release 1.5 | 135 MHz, release 1.4 | Release 2.0 | Run |
|---|---|---|---|---|---|---|
| core clock, setup at slow corner (1.08 V, 125 C), OCV 5% | 8.695 ns, WNS >= 0 | partition +1.078 ns, top +1.645 ns, flat +1.078 ns | 8.695 ns, >= +0.30 ns: partition +0.354 ns, top +1.344 ns, flat +0.354 ns | 7.407 ns, >= +0.30 ns: partition +0.673 ns, top +1.180 ns, flat +0.672 ns | 8.695 ns, >= +0.30 ns: partition +1.082 ns, top +1.814 ns, flat +1.080 ns | release sign-off of each level; `make flat-timing-top` |
| stream clock 133 MHz, asynchronous | 7.518 ns, crossings <= 7.5 ns | met (+1.645 ns) | met (+1.344 ns is the worst of both clocks); crossings <= 7.5 ns | met (+1.180 ns is the worst of both clocks); crossings <= 7.4 ns | met (+1.814 ns is the worst of both clocks); crossings <= 7.5 ns | top release sign-off |
| hold at slow and fast corners, 50 ps uncertainty | WNS >= 0 | partition +0.064 ns, top +0.099 ns, flat +0.032 ns | partition +0.079 ns, top +0.089 ns, flat +0.084 ns | partition +0.075 ns, top +0.099 ns, flat +0.034 ns | partition +0.072 ns, top +0.086 ns, flat +0.062 ns | release sign-off of each level; flat run |
| scan shift at 25 MHz | WNS >= 0 | setup: partition +31.444 ns, top +4.004 ns; hold: partition +0.094 ns, top +0.099 ns | setup: partition +30.720 ns, top +3.957 ns; hold: partition +0.079 ns, top +0.089 ns | setup: partition +30.427 ns, top +4.004 ns; hold: partition +0.079 ns, top +0.099 ns | setup: top +4.255 ns; hold: top +0.086 ns ; partition setup +29.377 ns, hold +0.072 ns | release sign-off of each level |
| stream input delay / modulator output delay | 3.4 ns / 3.5 ns | met | met | met, 3.646 ns left inside for the modulator outputs | met, 2.516 ns left inside for the outputs | top release sign-off |
| clock insertion through the hierarchy | <= 5.1 ns | 2.75 ns (0.34 to 0.37 ns) | 3.77 ns (partition pins 0.55 to 0.59 ns, 2.18 ns inside each partition, against 1.8 + 2.8) | 2.75 ns (0.35 to 0.37 ns) | 3.27 ns (partition pins 0.88 to 0.95 ns, 2.10 ns inside each partition, against 1.8 + 2.8) | `make insertion-delay-top`, `make checks-eco`, `make checks-top-r12` |
| partition utilization | 52% | 52.1%, the same cells (frozen placement) | 54.6% in 112 core rows, 307,532 um² with the spares: 115 rows would be nearest 52%, over the locked die area, so the outline takes the most rows it allows (floorplan check PASS) | 52.0%, 293,042 um² with 7,366 um² of spares; trial without spares 284,414 um² (at most 287,784) | 52.1%, 290,570 um² with 46 spare clusters | partition release sign-off; `make checks-plane-r12` |
| partition die area | <= 1,037,100 um² | the same outline, held by `frozen` | 2,403.36 x 430.92 um, 1,035,656 um² (release 1.3's outline, held by the limit) | the same outline, held by `frozen` | 2,403.36 x 461.16 um, 1,108,333 um² (2.0's limit 1,126,600 um²) | sign-off `goals`, `frozen` |
| top die area, aspect ratio | <= 5,716,000 um², 1.55 to 1.65 | the same outline | release 1.3's outline, 3,024 x 1,890 um, pins the same (`make check-pins-r15`) | the same outline (release 1.3's top) | 3,187.68 x 2,056.32 um, 6,554,890 um², 1.550 (2.0's limits 6,680,000 um², 1.55 to 1.65) | sign-off `goals` |
| channels between partitions | <= 40 um | 22.68 um | 22.68 um | 22.68 um | 37.80 um | `make check-routed-top`, `make checks-eco`, `make checks-top-r12` |
| static IR drop per rail, top + partition | <= 3% (1.0% + 2.0%) | VDD 0.14% + 0.13%, VSS 0.13% + 0.13% (top's are estimates) | top 0.11% (an estimate), partition 0.11% | top 0.16%, partition 0.16% (worst rail of each; top's are estimates) | top VDD 0.11%, VSS 0.12% (estimates); partition VDD 0.14%, VSS 0.15% | sign-off `ir` of both levels |
| power (project goal) | each release's goal, given with its figures | partition 10.95 mW, top 47.52 mW (1.3: <= 1% over 1.2, 11.05 mW, 47.98 mW) | partition 6.23 mW, top 28.18 mW (1.5: <= 90% of 1.3, 9.85 mW, 42.76 mW); by counted SRAM cycles 8.48 mW and 37.21 mW, 26.7% and 25.6% below 1.3 (estimate) | partition 13.04 mW, top 56.49 mW (1.4: <= 3% over 1.3 x 8.695 / 7.407, 13.23 mW, 57.46 mW) | partition 11.80 mW, top 51.13 mW (2.0: 12.87 mW, 55.32 mW) | sign-off `power`, `goals` |
| spare cells (goal of release 1.2 only) | every register within 150 um (partition) / 300 um (top) of a complete cluster on its clock | 17 used in each partition (16 cells, one clock gate); the free spares' reach is reported: six kinds over 150 um after the change (worst 186.3 um); top unchanged | release 1.2's mix: partition 35 clusters, all free, worst 135.1 um; top 9 clusters, worst 259.2 um | partition 35 clusters, all free, worst 130.7 um; top unchanged | partition 46 clusters, all free, worst 125.0 um; top 9 clusters, worst 280.0 um | `make spares-plane-r12`, `make spares-top-r12` |
| clock nets above the leaf stage on Metal4/Metal5, padding, reserved Metal5 tracks | no violation | 0, 0, 0 at both levels, on both | 0, 0, 0 at both levels, on both | 0, 0, 0 at both levels, on both | 0, 0, 0 at both levels, on both | rule report; `make rules-inputs-table`, `make rules-inputs-r12` |
| reserved Metal5 tracks open in the hand-off abstract | every track | 1,124 of 1,124, 256 of 256 | 1,124 of 1,124, 256 of 256 | 1,124 of 1,124, 256 of 256 | 274 of 274, 1,223 of 1,223 | `make check-abstract` |
| hand-off SDC and SPEF give sign-off's slack | within 10 ps | WNS within 0.8 ps, every endpoint (5,577 func, 4,939 shift) within 1.2 ps, slow and fast | WNS within 2.0 ps, every endpoint (5,581 func, 4,943 shift) within 6.6 ps, slow and fast | WNS within 1.2 ps, every endpoint (5,577 func, 4,939 shift) within 1.2 ps, slow and fast | WNS within 0.3 ps, every endpoint (5,575 func, 4,937 shift) within 0.8 ps, slow and fast | `make check-handoff-timing` |
| latency, every pixel | <= 4 line periods + 16 cycles, identical | 4P + 12 (spread 0, excess 12) | 4P + 12 (spread 0, excess 12), every output equal to 1.3's in every cycle | 4P + 12 at 7.407 and 8.695 ns (spread 0, excess 12) | 4P + 12 at 8.695 ns, W up to 16,376 (spread 0, excess 12) | bench runs |
| throughput | 2 pixels per plane per core cycle | 2.000 | 2.000 | 2.000 | 2.000 | bench run `workload` |
| partition cells (estimate) | about 15,000 | 14,439 synthesized (patched RTL), 18,604 placed: the release 1.2 cells, 16 spares in use | 15,303 synthesized, 19,426 placed with the spares | 14,403 synthesized (patched RTL), 18,398 routed with 525 spares | 14,350 synthesized, 18,264 routed with the spares | sign-off `size`, `placement` |
| top's own cells (estimate) | about 12,000 | unchanged: 4,562 placed | 2,991 synthesized | unchanged: 4,562 placed | 2,993 synthesized | top release sign-off |
| ECO: cells added, start cells moved, clock tree | at most 45, none, unchanged | partition: 0 added, removed, resized or moved, 44 nets rerouted (sign-off `frozen`, `goals`); top: routed DEF byte for byte release 1.2's (start check; no frozen check, which can't compare a layout with itself); masks Via1 to Metal4 only (GDS XOR) | -- (new layouts) | -- (partition laid out again; top's routed DEF byte for byte release 1.3's, start check) | -- (new layouts) | ECO sign-off `frozen`, `goals` |
| DRC, LVS, router violations, antennas | none | none at both levels | none at both levels | none at both levels | none at both levels | sign-off `drc`, `lvs`, `routing`, `antenna` |
| sign-off verdict with the release bars | SIGNOFF PASS at both levels | `eet_plane_r13` 33 passed (clean clone of 56472f4, again at d2ac154), `tumut_eet_r13` 32 passed (877bc72) | `eet_plane_r15` 32 passed, `tumut_eet_r15` 33 passed (clean clone of fe84117; the partition FAIL on mutants at bcc4f3a, before the run `isolated_counts`) | `eet_plane_r14` 33 passed, `tumut_eet_r14` 32 passed (clean clone of 2d7df63, again in the clean clone of fe84117) | `--record`: `eet_plane_wide` 31 passed (3c731d4), `tumut_eet_wide` 31 passed (38e998e); `--release`: `eet_plane_wide` 32 passed, `tumut_eet_wide` 32 passed (clean clone of 166ac38, again in the clean clone of fe84117; before it f75236d, e1b5314) | `--release` sign-off of each level |

## Building

You need the machine's tool set: the `signoff` command (the project's
sign-off, whose SIGNOFF PASS alone counts as signed off), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator and KLayout,
and the team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) describes. The ECO's patch generator
needs the Python package python-sat, which `scripts/install.sh` installs.

| Command | What it does |
|---|---|
| `make ci` | the test command, which CI runs: function checks of both levels and of releases 1.3, 1.4, 1.5 and 2.0 (releases 1.5's and 2.0's with their mutants, release 1.5's with its activity check), both levels through routing, early sign-off, the ECO, the partitions of releases 2.0 and 1.5 through the tree with their equivalence checks, scan shift and reset X checks |
| `make signoff` | the current release of each product from a clean checkout: release 1.5 (with the starts that release 1.4 shares), release 1.4 (both levels' sign-off, own checks, benches with the line store checker, hand-off views), the A_DOUT endpoint check and release 2.0 (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make signoff-1.5` | release 1.5, the 115 MHz product laid out for power, alone: release 1.3's levels as reference, both layouts, sign-off, benches, output comparison, activity check, own checks, pin comparison and hand-off views |
| `make signoff-2.0` | release 2.0, the wide-format derivative, alone: layouts, both levels' sign-off, own checks, benches and hand-off views |
| `make signoff-1.3` | release 1.3, the 115 MHz grade, as it was signed off |
| `make handoff-top-r14`, `views-plane-r14` | release 1.4's hand-off views of the top and the partition |
| `make test-r14-bench`, `compare-r14-outputs` | both benches with the line store checker at both clocks, and every output of releases 1.3 and 1.4 compared cycle by cycle |
| `make compare-r15-outputs`, `check-r15-activity` | every output of releases 1.3 and 1.5 compared cycle by cycle, and each gated clock's and idle SRAM's edges against the loads that need them |
| `make power-breakdown-r15`, `power-cycles-r15` | release 1.5's power by group, unit, clock gate and SRAM pin, and the SRAMs priced by counted cycles (an estimate) |
| `make dout-limit` | sign-off's timing group on every released partition's layout (built by its release target) and the worst SRAM read data load of each |
| `make test-r20-bench`, `check-dout-endpoints-wide` | release 2.0's benches with the line store checker, and every endpoint through the SRAMs' read data |
| `make -f tb/Makefile run`, `make plane-bench` | the top-level and the partition testbench |

Every other target, and those of the earlier releases, are listed in the
release guide, section Building. `build/` holds every result and is never
committed.

## Open

- Release 1.5 passes `--release` at both levels from a clean clone of
  fe84117 (partition 32 passed, top 33 passed). With the top bench's new
  run `isolated_counts` the partition's mutation check catches 27 of 30
  (90%, at least 85%) with the design's own bench, 30 (one bit of one count
  of template 51) and 20 (an input of the winner's selection) among them.
  The check's proofs that mutants 11 and 19 of the value-driven gates change
  no output stay undecided, so they count as survivors; `make
  check-r15-activity` fails on a copy with 11, and 19 stays unproved. The
  whole `make signoff SIGNOFF_FLAGS=--release` of that clone, with an
  empty build folder, ended "signoff: every step passed" in 4 h 18 min
  (releases 1.5, 1.4 and 2.0), so fe84117 is the release 1.5 commit.
- CI took 36 min 55 s on an idle machine (clean clone of e51a2f5),
  above its aim of 20 minutes: release 1.5's activity check on its twelve
  damaged copies took 28 minutes of it, one copy at a time. The copies now
  run three at a time: `make test-r15-activity` took 6 min 23 s in the
  project checkout beside a release run (at 1199388). CI has not been
  timed again since.
- Release 1.5's power goal is met by the sign-off's figure (partition
  6.225 mW, -43.1%; top 28.181 mW, -40.7%) and by the SRAM states counted
  cycle by cycle (`make power-cycles-r15`, an estimate: 8.479 and
  37.213 mW, -26.7% and -25.6%). The sign-off weighs each SRAM state by the
  product of its pins' duties, which reads release 1.5's read states low,
  so use the counted figures for a supply budget.
- Release 1.5's partition routes at 54.6% in 112 core rows: 115 rows would
  be nearest 52%, but the locked die area of 1,037,100 um² allows 112. The
  compares of the value-driven gates add 17,313 um² of routed cells.
- Release 1.5's activity check runs on the RTL, not on the netlists; the
  mutants of the configuration decode (105 and 107) and mutant 19 pass it,
  the workload run never switches SRAM banks, and the runs that do
  (`widest`, `sweep`) fail the idle-bank rule at each switch.
- Release 2.0's partition mutants in its release run (166ac38): all 29 of
  30 caught, control 18 of 20. Survivor 3 (`no_match_code` without reset)
  is caught by the partition's own bench, which does not count at a
  release. Survivor 103 (`line_groups > 1` as `> 0`) is release 1.4's,
  caught by the checker's fault; survivor 109 (`line_start_in` without
  reset) shows at no port within the specification, since every page
  begins with a page start that clears it ([tb/README.rst](tb/README.rst),
  Mutants that survive), and sign-off's proof of it ends undecided. The
  runs of f75236d had 28 of 30 with survivor 21 (a bank 1 data bit), which
  the nine-line page now catches.
- Release 2.0's twelve top-bench runs take 32 to 34 s one at a time on a
  loaded machine against the design's 20 s, of which the nine-line `wide`
  takes 9 to 12 s. Two of its faults (the bank
  boundary one word early, the 11-bit read ahead) change no output, so only
  the line store checker sees them, and sign-off's mutants run without it.
- Not checked in either grade: metal density (no fill is laid), the inside
  of the kit's SRAMs, glitch power, the typical corner of the hand-off timing.
- Two mutants of each bench survive, within the mutation check's bars.
- The line store checker runs beside the benches only. The endpoint check
  (`make check-dout-endpoints-r14`, `-wide`) shows that every path through
  `A_DOUT` ends at its bank's capture registers, on releases 1.4 and 2.0.
- Release 1.3's frozen check holds only Via4 and up (Metal1 rests on the GDS
  comparison). Six spare kinds have a register beyond 150 um of a free spare
  of that kind (worst 186.3 um).
