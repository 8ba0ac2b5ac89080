# Tumut-EET

Tumut-EET is the smoothing and color-trapping edge enhancer in the video path
of a color laser printer controller. It takes halftoned 1-bit cyan, magenta,
yellow and black planes from the raster controller on a 32-bit AXI4-Stream,
matches each pixel's 9x9 neighbourhood against 64 edge templates, turns the
winning class into an 8-bit pulse code of sub-pixel position and width,
widens lighter planes under darker edges, and sends each of the four beam
modulators two codes per core cycle. It is built on IHP SG13G2 in two
grades, 115 MHz (release 1.3) and 135 MHz (release 1.4), as one top level, `tumut_eet`, holding four copies of the hardened partition
`eet_plane` (one per toner plane, each with three 512x64 SRAMs as its line
store).

![Routed top level: four partitions stacked c, m, y, k, the stream interface in the west column, trapping and the framer in the east column](runs/tumut_eet_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port-level behaviour [doc/interface.rst](doc/interface.rst), the integration
notes [doc/integration.rst](doc/integration.rst) and the review table
[doc/design_review.rst](doc/design_review.rst).

## Releases

Release 1.4 is commit 2d7df63, the 135 MHz grade for a 70-page engine of
the same family. It keeps release 1.3's function, outlines, ports, pins, pin
order, reserved tracks and latency in core cycles (four line periods and
12), and runs `clk_core` at 7.407 ns with the locked setup uncertainty of
0.261 ns. The line store reads the SRAM a cycle earlier and captures its
data two edges later, with no access between, because the SRAM's
clock-to-output leaves too little of one cycle (one RTL patch,
[eco/release_1.4](eco/README.rst)); every output equals release 1.3's in
every core cycle of every bench run. The partition is laid out again at the
grade's clock in its released outline, 52.0% utilized with all 35 spare
clusters, and the top's own layout is release 1.3's, byte for byte, with the
new partition ([runs/release_1.4.rst](runs/release_1.4.rst)). The crossings
and reset inputs are bounded at 7.4 ns, and flat timing of the whole block
needs the flat-only constraints `constraints/tumut_eet/flat_func_135.sdc`.
In the project checkout at b45df9f, `signoff run` with `--record` gave
SIGNOFF PASS for `eet_plane_r14` (32 passed) and `tumut_eet_r14` (31
passed). `make signoff SIGNOFF_FLAGS=--release`, run whole in 75 minutes
from a clean clone of 2d7df63 with an empty build folder, rebuilt every
start byte for byte (routed DEF SHA-256 be6c5a5e and ec689e69 release 1.0,
4e2e70d9 release 1.1, 6325b895 and 32cfa42a release 1.2, 5a913cf4 release
1.3), laid out the release 1.4 partition as in the project checkout
(050e6016), gave SIGNOFF PASS for `eet_plane_r14` (33 passed, `levels` not
applicable) and `tumut_eet_r14` (32 passed, `frozen` and `faults` not
applicable), and ended "signoff: every step passed" after the project's own
checks, the benches with the line store checker and the hand-off views and
checks. Later commits add a test target (`make test-r14-period-goal`), put
the flow settings into the partition's floorplan key (which changes no
clean build), and change documents and records.

The 115 MHz grade is release 1.3, commit 56472f4, and stays buildable with
`make signoff-1.3`. It adds the isolated-dot rule to the
partition's pulse generator (`ISOLATED_DOT`, bit 16 of `NO_MATCH_CODE`,
doc/interface.rst, "Isolated dots"): with the bit set, a set pixel whose
3x3 density is 1 prints as a full pixel. The change is made in the metal
layers alone on the routed release 1.2 partition, on 16 of its spare cells
and one spare clock gate, with every cell, fill included, where release 1.2
put it; only Via1, Metal2, Via2, Metal3, Via3 and Metal4 change, so a chip
built on release 1.2's base masks takes release 1.3 with six new masks
([runs/release_1.3.rst](runs/release_1.3.rst)). All four partitions take it,
and the top's own layout is release 1.2's as released. The RTL, model and
partition bench change by patches in [eco/release_1.3](eco/README.rst);
the locked benches, cases and the release 1.1 patch are unchanged.
`make signoff SIGNOFF_FLAGS=--release` (now `make signoff-1.3`), run whole
from a clean clone of 56472f4 with an empty build folder, rebuilt every
start byte for byte
(routed DEF SHA-256 be6c5a5e and ec689e69 release 1.0 partition and top,
4e2e70d9 release 1.1 top, 6325b895 and 32cfa42a release 1.2), made the
change (partition DEF
5a913cf4, as in the project checkout) and gave SIGNOFF PASS for
`eet_plane_r13` (33 passed). `tumut_eet_r13` then had a frozen check
against release 1.2 and passed every other check; a comparison of a layout
with itself can't fail, and the check refused it, so its verdict was FAIL.
Its configuration now has no frozen check and no goals on the frozen
figures, and the start check (the routed DEF's SHA-256 equal to release
1.2's 32cfa42a, seen failing in `make test-start-check`) holds the top's
layout (commit d2ac154, which changes no layout). In the project checkout,
after the partition was signed off again on its re-merged GDS
(`eet_plane_r13` `--release` at d2ac154: SIGNOFF PASS, 33 passed),
`tumut_eet_r13` gave SIGNOFF PASS with `--record` (checkout at 816c98b, 31
passed) and with `--release` (checkout at 877bc72, 32 passed; `frozen` and
`faults` not applicable), with nothing open. Later commits change documents
and records only, apart from that configuration. The earlier releases' layouts
rebuild byte for byte with release 1.3's scripts, as the starts show, and
`make signoff-1.2`, `signoff-1.1` and `signoff-1.0` name their runs; those
were not run whole this time.

Release 1.2 is commit dae8b4a. It puts spare-cell clusters into both
levels for metal-only fixes, inside the released outlines, and changes no
function: the RTL is release 1.0's with release 1.1's patch, and the ports
stay as they are. The partition is laid out again in its release 1.0
outline, ports and pins, with the area for the spares recovered by
synthesizing its logic at high effort, and the top is a change on the routed
release 1.1 top that adds the spares with every start cell in place
([runs/release_1.2.rst](runs/release_1.2.rst)). In the project checkout,
`signoff run` with `--record` and then with `--release` gave SIGNOFF PASS for
`eet_plane_r12` (release run at 0c80ca5, whose partition inputs dae8b4a
keeps) and `tumut_eet_r12` (release run at dae8b4a), with nothing open, and
the project's own checks and the hand-off checks passed on the same
databases. A clean clone of 6763636, which differs from dae8b4a only in the
committed top spare list, rebuilt both release 1.2 layouts byte for byte in
CI (routed DEF SHA-256 6325b895 partition, 32cfa42a top). `make signoff` from a
clean checkout, which also rebuilds the release 1.0 and 1.1 starts, was not
run whole for release 1.2. With release 1.2's scripts the release 1.0
partition and top and the release 1.1 ECO rebuild byte for byte (DEF
SHA-256 be6c5a5e, ec689e69, 4e2e70d9), so `make signoff-1.0` and
`make signoff-1.1` still build those releases. Later commits change documents
only.

Release 1.1 is commit 09aac56. It adds one behaviour to release 1.0:
a configuration word at a reserved address that is not zero sets
`status_config_error` (doc/interface.rst, "Stream beats"). The change is an
ECO of 28 cells on the routed release 1.0 top, with the release 1.0 RTL,
bench, constraints and scripts unchanged and the changes as patches in
[eco/](eco/README.rst). The four partitions are those of release 1.0.
`make signoff SIGNOFF_FLAGS=--release` (now `make signoff-1.1`), from a
clean checkout of commit 2e301f4, rebuilt both release 1.0 levels byte for byte, made the ECO and
gave SIGNOFF PASS for `eet_plane`, `tumut_eet` and the ECO's own
configuration `tumut_eet_eco`, with nothing open, then passed the
project's own checks on the ECO'd top and built its hand-off views, with
the hand-off input test of 09aac56
([runs/release.rst](runs/release.rst), [runs/eco_reserved_words.rst](runs/eco_reserved_words.rst)).
Later commits change documents only.

Release 1.0 is commit 9f46eb5 (sign-off inputs of 6bc296e). Its RTL,
bench and constraints are unchanged in release 1.1, and the scripts, whose
rule script now follows the clock through clock gates, rebuild its layouts
byte for byte, so `make signoff-1.0` rebuilds and signs off release 1.0 as
it was released, with its own checks and hand-off views in
`build/tumut_eet/results`.

## Targets and results

Release 1.0 figures are from its release runs at commit 6bc296e, release
1.1 figures from the release run at commit 2e301f4, release 1.2 figures
from its release runs at commits 0c80ca5 and dae8b4a, and release 1.3
figures from its release runs (the record runs at a75d622 and 9dd6b73, the release run of a clean clone of 56472f4), and release 1.4 figures from
its record runs at b45df9f and the release run of a clean clone of 2d7df63, all recorded in
[runs/signoff.csv](runs/signoff.csv), [runs/release.rst](runs/release.rst),
[runs/release_1.2.rst](runs/release_1.2.rst),
[runs/release_1.3.rst](runs/release_1.3.rst) and
[runs/release_1.4.rst](runs/release_1.4.rst), unless a row names another
run. "Partition" is `eet_plane` (laid out again in release 1.2, as
`eet_plane_r12`, changed in metal in release 1.3, as `eet_plane_r13`, and
laid out again at 135 MHz in release 1.4, as `eet_plane_r14`);
"top" is `tumut_eet` (release 1.0), the ECO'd top `tumut_eet_eco` (release
1.1), `tumut_eet_r12` (release 1.2), `tumut_eet_r13` (release 1.3, release
1.2's routed top with the release 1.3 partition) and `tumut_eet_r14`
(release 1.4, the same routed top with the release 1.4 partition, timed at
135 MHz); "flat" is the project's
timing of both levels' netlists together on the wires that sign-off
extracts. SRAM timing comes from the kit's Liberty at each corner.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 (135 MHz) | Run |
|---|---|---|---|---|---|---|---|
| core clock, setup at slow corner (1.08 V, 125 C), OCV 5% | 8.695 ns, WNS >= 0 (1.2: >= +0.30 ns in the partition and flat) | partition +0.629 ns, top +1.653 ns, flat +0.628 ns | partition +0.629 ns, top +1.653 ns, flat +0.628 ns | partition +1.078 ns, top +1.645 ns, flat +1.078 ns | partition +1.078 ns, top +1.645 ns, flat +1.078 ns | 7.407 ns, >= +0.30 ns: partition +0.673 ns, top +1.180 ns, flat +0.672 ns | release sign-off of each level; `make flat-timing-top` |
| stream clock 133 MHz, asynchronous | 7.518 ns, crossings <= 7.5 ns | met (top slack +1.653 ns is the worst of both clocks) | met (+1.653 ns) | met (+1.645 ns) | met (+1.645 ns) | met (+1.180 ns is the worst of both clocks); crossings <= 7.4 ns | top release sign-off |
| hold at slow and fast corners, 50 ps uncertainty | WNS >= 0 | partition +0.061 ns, top +0.099 ns, flat +0.026 ns | partition +0.061 ns, top +0.099 ns, flat +0.025 ns | partition +0.064 ns, top +0.099 ns, flat +0.032 ns | partition +0.064 ns, top +0.099 ns, flat +0.032 ns | partition +0.075 ns, top +0.099 ns, flat +0.034 ns | release sign-off of each level; flat run |
| scan shift at 25 MHz | WNS >= 0 | setup: partition +30.995 ns, top +5.014 ns; hold: partition +0.061 ns, top +0.099 ns | setup: top +4.028 ns; hold: top +0.099 ns; partition unchanged | setup: partition +31.444 ns, top +4.004 ns; hold: partition +0.092 ns, top +0.099 ns | setup: partition +31.444 ns, top +4.004 ns; hold: partition +0.094 ns, top +0.099 ns | setup: partition +30.427 ns, top +4.004 ns; hold: partition +0.079 ns, top +0.099 ns | release sign-off of each level |
| stream input delay / modulator output delay | 3.4 ns / 3.5 ns | met (sign-off's sdc and slack checks) | met | met | met | met, 3.646 ns left inside for the modulator outputs | top release sign-off |
| clock insertion through the hierarchy | <= 5.1 ns | 2.71 ns (partition pins 0.34 to 0.37 ns, budget 1.8 ns) | 2.71 ns (0.34 to 0.37 ns) | 2.75 ns (0.34 to 0.37 ns) | 2.75 ns (0.34 to 0.37 ns) | 2.75 ns (0.35 to 0.37 ns) | `make insertion-delay-top`, `make checks-eco`, `make checks-top-r12` |
| partition utilization | 52% | 52.4% routed (114 rows, nearest row to 52%) | same partition | 52.1%, 293,517 um² with 7,366 um² of spares (nearest row) | 52.1%, the same cells (frozen placement) | 52.0%, 293,042 um² with 7,366 um² of spares; trial without spares 284,414 um² (at most 287,784) | partition release sign-off; `make checks-plane-r12` |
| partition die area | <= 1,037,100 um² | 1,035,656 um² (2,403.36 x 430.92 um) | same partition | the same outline, held by `frozen` | the same outline, held by `frozen` | the same outline, held by `frozen` | sign-off `goals`, `frozen` |
| top die area, aspect ratio | <= 5,716,000 um², 1.55 to 1.65 | 5,715,360 um² (3,024 x 1,890 um), 1.600 | the same outline | the same outline | the same outline | the same outline (release 1.3's top) | sign-off `goals` |
| channels between partitions | <= 40 um | 22.68 um | 22.68 um | 22.68 um | 22.68 um | 22.68 um | `make check-routed-top`, `make checks-eco`, `make checks-top-r12` |
| static IR drop per rail, top + partition | <= 3% (1.0% + 2.0%) | VDD 0.14% + 0.15%, VSS 0.13% + 0.13% (top's are estimates, partitions by their own runs) | VDD 0.14% + 0.15%, VSS 0.13% + 0.13% (top's are estimates) | VDD 0.14% + 0.13%, VSS 0.13% + 0.13% (top's are estimates) | VDD 0.14% + 0.13%, VSS 0.13% + 0.13% (top's are estimates) | top 0.16%, partition 0.16% (worst rail of each; top's are estimates) | sign-off `ir` of both levels |
| power (project goal, 1.2 only) | 1.2: <= 2% over 1.1 (11.03 mW, 47.80 mW) | partition 10.81 mW, top 46.86 mW (typical, bench workload) | the same | partition 10.94 mW, top 47.50 mW | partition 10.95 mW, top 47.52 mW (1.3: <= 1% over 1.2, 11.05 mW, 47.98 mW) | partition 13.04 mW, top 56.49 mW (1.4: <= 3% over 1.3 x 8.695 / 7.407, 13.23 mW, 57.46 mW) | sign-off `power`, `goals` |
| spare cells (1.2 only) | every register within 150 um (partition) / 300 um (top) of a complete cluster on its clock | -- | -- | partition 35 clusters, worst 134.5 um; top 7 on `clk_core` and 3 on `clk_stream`, worst 271.6 um | 17 used in each partition (16 cells, one clock gate); the free spares' reach is reported: six kinds over 150 um after the change (worst 186.3 um); top unchanged | partition 35 clusters, all free, worst 130.7 um; top unchanged | `make spares-plane-r12`, `make spares-top-r12` |
| clock nets above the leaf stage on Metal4/Metal5, padding, reserved Metal5 tracks | no violation | 0, 0, 0 at both levels, on the database and on the DEF | 0, 0, 0, on both | 0, 0, 0 at both levels, on both | 0, 0, 0 at both levels, on both | 0, 0, 0 at both levels, on both | rule report; `make rules-inputs-table`, `make rules-inputs-r12` |
| reserved Metal5 tracks open in the hand-off abstract | every track | 1,124 of 1,124 (top), 256 of 256 (partition) | the same LEF, 1,124 of 1,124 | 1,124 of 1,124, 256 of 256 | 1,124 of 1,124, 256 of 256 | 1,124 of 1,124, 256 of 256 | `make check-abstract` |
| hand-off SDC and SPEF give sign-off's slack | within 10 ps | WNS within 1.3 ps, every endpoint (5,557 func, 4,919 shift) within 1.3 ps, slow and fast | WNS and every endpoint (5,557 func, 4,919 shift) within 1.3 ps, slow and fast | WNS within 0.8 ps, every endpoint (5,577 func, 4,939 shift) within 1.2 ps, slow and fast | WNS within 0.8 ps, every endpoint (5,577 func, 4,939 shift) within 1.2 ps, slow and fast | WNS within 1.2 ps, every endpoint (5,577 func, 4,939 shift) within 1.2 ps, slow and fast | `make check-handoff-timing` |
| latency, every pixel | <= 4 line periods + 16 cycles, identical | 4P + 12 for every pixel (spread 0, excess 12) | 4P + 12 (spread 0, excess 12) | 4P + 12 (spread 0, excess 12) | 4P + 12 (spread 0, excess 12) | 4P + 12 at 7.407 and 8.695 ns (spread 0, excess 12) | bench runs |
| throughput | 2 pixels per plane per core cycle | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | bench run `workload` |
| partition cells (estimate) | about 15,000 | 15,573 synthesized, 19,027 routed | same partition | 14,398 synthesized (high effort), 18,604 routed with 525 spares | 14,439 synthesized (patched RTL), 18,604 placed: the release 1.2 cells, 16 spares in use | 14,403 synthesized (patched RTL), 18,398 routed with 525 spares | sign-off `size`, `placement` |
| top's own cells (estimate) | about 12,000 | 2,952 synthesized, 4,388 placed | 2,994 synthesized (patched RTL), 4,416 placed | 2,994 synthesized, 4,562 placed with 140 spares, 4 leaf buffers and 2 delay cells | unchanged: 4,562 placed | unchanged: 4,562 placed | top release sign-off |
| ECO: cells added, start cells moved, clock tree | at most 45, none, unchanged | -- | 28 added, 0 moved, 0 removed or resized, clock tree unchanged, 92 nets rerouted | spares only: 0 start cells moved or removed, clock tree changed only by the spares | partition: 0 added, removed, resized or moved, 44 nets rerouted (sign-off `frozen`, `goals`); top: routed DEF byte for byte release 1.2's (start check; no frozen check, which can't compare a layout with itself); masks Via1 to Metal4 only (GDS XOR) | -- (partition laid out again; top's routed DEF byte for byte release 1.3's, start check) | ECO sign-off `frozen`, `goals` |
| DRC, LVS, router violations, antennas | none | none at both levels (SRAMs and, at the top, partitions as black boxes) | none | none at both levels | none at both levels | none at both levels | sign-off `drc`, `lvs`, `routing`, `antenna` |

## Status

Release 1.4, the 135 MHz grade, passes the whole sign-off in both modes at
the slow, typical and fast corners. `signoff/eet_plane_r14.toml` holds the
partition's ports, pins, pin order and outline frozen against the routed
release 1.3 partition, and the goals of the grade (period at most 7.407 ns,
setup at least +0.30 ns, hold not negative, power at most 13.23 mW), with
four faults of the line-store schedule. `signoff/tumut_eet_r14.toml` times
release 1.3's routed top at the grade's clock with the release 1.4
partition's views (period, setup, hold and power at most 57.46 mW); it has
no frozen check, since the top's DEF is held by its hash. In the project checkout at b45df9f both gave SIGNOFF PASS with
`--record` (`eet_plane_r14` 32 passed with `levels` not applicable,
`tumut_eet_r14` 31 passed with `frozen` and `faults` not applicable), and in
the release run from a clean clone of 2d7df63 with `--release` (33 and 32
passed).

Release 1.3's two levels pass the whole sign-off with their release bars,
`tumut_eet_r13` now with nothing open (see Releases); tb/pending is empty.

Release 1.4's own checks pass on its databases: flat timing in both modes at
both corners with the flat-only constraints (setup +0.672 ns, hold +0.034
ns), insertion delay (2.749 ns), the floorplan check (52.0%, channels 22.68
um), the rule report on both inputs of both levels (0, 0, 0), scan shift
through all twenty chains, the reset X check, the spare report (worst 130.7
um, all free), 1,124 and 256 reserved tracks open in the abstracts, and the
trial's floorplan check with the planned spare area (`make checks-plane-r14`,
`make check-trial-r14`, `make checks-top-r14`, `make rules-inputs-r14`,
`make spares-plane-r14`, `make handoff-top-r14`). Both benches pass every
run with the line store checker at 7.407 and 8.695 ns, latency 4P + 12 with
spread 0, and every output equals release 1.3's in every cycle
(`make test-r14-bench`, `make compare-r14-outputs`).

Release 1.4's weaknesses: the line store checker is bound beside the
benches, which sign-off's design check does not allow in the design's own
bench, so it runs in the project's test and the partition's extra bench;
sign-off's mutant runs rebuild the RTL flat, where the bind finds no line
store, so the mutant that reads group 1 at the head of a one-group line
survives there (its data reaches only masked pixels), and the project's
fault `r14_read_beyond_line` shows the checker catching it. The checker
does not prove that every path through `A_DOUT` ends at a capture register.
Power is a typical-corner estimate without glitch power.

Release 1.3's own checks (flat timing, insertion delay, the floorplan and
manufacturability reports on both inputs of both levels, the layer-by-layer
GDS comparison with release 1.2, the changed nets' timing, the spare report,
the reserved tracks in the abstracts, the hand-off timing check, scan shift
through all twenty chains with partition chain 0 one flop longer, and the
reset X check with the new register) pass on the release 1.3 databases.

Not checked, in both grades: metal density (no metal fill is laid), the inside of the
kit's SRAMs (black boxes in DRC and LVS), glitch power, and the typical
corner in the hand-off timing check. The mutation check leaves two
survivors of the top's bench (the ready synchronizer's first stage and the
SRAM gating by `test_mode`) and two of the partition's (SRAM read enable
during writes, `line_start_in` reset), within its bars; the testbench
documentation gives the reason for each. No mutant of the default draw
falls on the release 1.3 lines; the four faults of the release 1.3
configuration stand for the rule's likely errors, and the lines are
covered. The partition's own bench catches the lost reset of
`NO_MATCH_CODE` and the reset value of `ISOLATED_DOT`; it is an extra bench,
so at a release the partition's mutation score stays at 29 of 30 and the
`ISOLATED_DOT` reset fault is shown by the partition bench, not by the
design's bench. The static IR drop is fed at every supply pin of each
level's top layer, as the chip's grid will feed it.

Release 1.3's weaknesses: the frozen check takes each new Via1's enclosure as a Metal1
change, so it holds only the layers from Via4 up and the Metal1 mask rests
on the project's GDS comparison, which found it unchanged; the GDS
comparison does not compare cell names or hierarchy. The spare lists, the reach report and the scan tracer
find registers, clock gates, ties, buffers and inverters by their Liberty
functions, so a renamed library keeps them working; spares are still known
by their instance names, and a role's drive strength is not checked. The
partition's other 34 spare flops stand off the scan chains behind clock
gates held off, and
after release 1.3 six spare kinds have a register beyond 150 um of a free
spare of that kind (worst 186.3 um). The routing copy holds a patch with two
odd sides one 5 nm step wider, and the router's check of the routing copy
is read only for the changed nets; sign-off's routing and DRC checks judge
the spliced layout. The partition's spares cost 2.5% of its cell area.

## Hand-off views

Release 1.4's top views are in `build/tumut_eet_r14/results`, made by
`make handoff-top-r14`, and its partition's in `build/eet_plane_r14/results`,
made by `make views-plane-r14`; its partition spare list is committed as
[handoff/eet_plane_spares_1.4.csv](handoff/README.rst). The flat-only
constraints for timing the whole block flat are
`constraints/tumut_eet/flat_func_135.sdc`.
Release 1.3's top views are in `build/tumut_eet_r13/results`, made by
`make handoff-top-r13`, and its partition's in `build/eet_plane_r13/results`,
made by `make views-plane-r13`; the spare lists are committed in
[handoff/](handoff/README.rst), release 1.3's partition list as
`eet_plane_spares_1.3.csv` with the used spares marked. Release 1.2's top
views are in `build/tumut_eet_r12/results` (`make handoff-top-r12`) and its
partition's in `build/eet_plane_r12/results` (`make views-plane-r12`). Release 1.1's top views are in
`build/tumut_eet_eco/results` (`make handoff-eco`) and release 1.0's in
`build/tumut_eet/results` (`make views-top`), both with the partition's in
`build/eet_plane/results`. Release 1.2 keeps the pins, shapes and reserved
tracks of the abstracts; the integration notes list what else changed.

| View | Make target | Files |
|---|---|---|
| GDS | `views-top` | `tumut_eet.gds`, partitions and SRAMs merged in |
| abstract | `views-top`, `views-plane` | `tumut_eet.lef`, `eet_plane.lef`, reserved Metal5 tracks open |
| timing views | `views-top`, `views-plane` | `tumut_eet_{slow,typ,fast}.lib`, `eet_plane_{slow,typ,fast}.lib` |
| netlist | `views-top`, `views-plane` | `tumut_eet.v`, `eet_plane.v`, spares included |
| parasitics | `views-top`, `views-plane` | `tumut_eet_{slow,typ,fast}.spef`, `eet_plane_{slow,typ,fast}.spef` |
| constraints | `views-top` | `tumut_eet_func.sdc`, `tumut_eet_shift.sdc`, stand-alone |
| spare lists | `spares-top-r12`, `spares-plane-r12` | `tumut_eet_spares.csv`, `eet_plane_spares.csv` |
| rule script | none | [flow/rules/](flow/rules/README.rst) |

How to use them is in the integration notes.

## Building

You need the machine's tool set: the `signoff` command (the project's
sign-off; nothing else in the project judges what it checks), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator and
KLayout, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), which holds everything
that names them. The ECO's patch generator needs the Python package
python-sat, which `scripts/install.sh` installs.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, coverage, mutants), the partition testbench and its failing case, the release 1.3 function checks (patched benches on releases 1.3 and 1.2, cases, faults), the release 1.4 function checks (both benches with the line store checker at 7.407 and 8.695 ns, the partition's design, bench and coverage checks), both levels through routing with their checks, early sign-off, the release 1.1 ECO, the release 1.2 layouts with their own checks and the spare reach report, the release 1.3 metal-only stage with its failing cases and changed-net timing (its GDS comparison runs in `make signoff-1.3`), the release 1.4 partition and trial with their own checks and the top with the new partition, scan shift and reset X checks |
| `make signoff` | release 1.4 from a clean checkout: rebuilds the release 1.0 levels, the release 1.1 ECO, both release 1.2 levels and the release 1.3 partition as its starts, lays out the release 1.4 partition and its trial, signs off both release 1.4 levels, runs the project's own checks and the benches with the line store checker, and builds the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-1.3` | release 1.3, the 115 MHz grade, as it was signed off: its starts, the metal-only change, both levels' sign-off, own checks and hand-off views |
| `make layout-plane-r14`, `signoff-plane-r14`, `checks-plane-r14`, `views-plane-r14`, `spares-plane-r14` | the release 1.4 partition at 7.407 ns: layout, sign-off, own checks, views, spare list and reach report |
| `make trial-plane-r14`, `check-trial-r14`, `area-table-r14` | the release 1.4 partition without spares, its floorplan check with the planned spare area, and cells and area by kind at each stage against release 1.3's partition |
| `make layout-top-r14`, `signoff-top-r14`, `checks-top-r14`, `handoff-top-r14`, `rules-inputs-r14` | release 1.3's routed top with the release 1.4 partition, its sign-off at 135 MHz, own checks (flat timing with the flat-only constraints), hand-off views and the rule report on both inputs of both levels |
| `make test-r14-bench`, `test-r14-faults`, `compare-r14-outputs`, `test-r14-period-goal` | both benches with the line store checker at both clocks, the five schedule faults, every output of releases 1.3 and 1.4 compared cycle by cycle, and the period goal failing on the 115 MHz SDC |
| `make test-r20-bench`, `test-r20-bench-limits`, `test-r20-locked`, `test-r20-wide-on-r14`, `test-r20-faults` | release 2.0, the wide-format derivative: both benches with the line store checker at 8.695 ns, the benches failing on pages beyond their memories, the locked top bench's twelve runs, `wide` and `widths` failing on release 1.4, and the five release 2.0 faults |
| `make r20-cases`, `check-r20-cases`, `test-check-r20-cases` | the case `wide` from the release 2.0 generator, every case written again and compared with `tests/cases`, and that comparison on damaged copies |
| `make signoff-1.2` | release 1.2 as it was signed off: its starts, both levels' sign-off, own checks and hand-off views |
| `make layout-plane-r13`, `signoff-plane-r13`, `checks-plane-r13`, `views-plane-r13` | the release 1.3 metal-only stage on the release 1.2 partition, its sign-off, own checks and views |
| `make layout-top-r13`, `signoff-top-r13`, `checks-top-r13`, `handoff-top-r13` | the release 1.2 top with the release 1.3 partition, its sign-off, own checks and hand-off views |
| `make changed-timing-r13`, `spares-plane-r13`, `xor-r13`, `picture-plane-r13`, `rules-inputs-r13` | the changed nets' slack before and after, the spare report with the used spares, both levels' GDS against release 1.2, the change's picture, the rule report on both inputs of both levels |
| `make test-r13-bench`, `test-r13-faults`, `check-r13-cases`, `test-start-check`, `test-splice` | the release 1.3 benches on releases 1.3 and 1.2, the faults, the cases against the patched model, the start check and the splice on good and bad inputs |
| `make signoff-1.1` | release 1.1 as it was signed off: both release 1.0 levels, the ECO and its sign-off, the own checks and hand-off views on the ECO'd top |
| `make signoff-1.0` | release 1.0 as it was signed off: both levels, the own checks on its top and its hand-off views |
| `make layout-plane-r12`, `signoff-plane-r12`, `checks-plane-r12`, `views-plane-r12` | the release 1.2 partition's layout, sign-off, own checks and views |
| `make trial-plane-r12`, `check-trial-r12`, `area-table-r12` | the release 1.2 partition without spares, its floorplan check with the planned spare area, and cells and area by kind at each stage for releases 1.0 and 1.2 |
| `make layout-top-r12`, `signoff-top-r12`, `checks-top-r12`, `handoff-top-r12` | the release 1.2 top's spare stage on the routed release 1.1 top, its sign-off, own checks and hand-off views |
| `make spares-plane-r12`, `spares-top-r12` | the spare list of each level, the reach report by kind and clock over the free spares, and its failing cases (a cluster and a role removed, spares marked used until a register is out of reach, an unknown use) |
| `make test-spare-list` | the spare list on the partition's routed DEF and on edited copies: spares moved onto signal nets marked used, a spare of the wrong function, renamed cells with and without their Liberty, no Liberty |
| `make rules-inputs-r12` | the rule report on both inputs of both release 1.2 levels |
| `make gds-xor`, `gds-xor-r12`, `test-gds-xor` | layer-by-layer XOR of two GDS files of one level against a list of layers that may change (`XOR_OLD`, `XOR_NEW`, `XOR_ALLOW`), both release 1.2 levels against themselves, and the comparison's passing and failing cases on the release 1.2 partition (see GDS comparison between releases) |
| `make picture-plane-r12` | picture of the partition's spare clusters |
| `make layout-eco`, `signoff-eco`, `checks-eco`, `handoff-eco` | the ECO's layout stage, its sign-off, the own checks and the hand-off views on the ECO'd top |
| `make test-eco-bench`, `test-eco-patch` | the ECO bench on the patched RTL (must pass) and its `reserved` run on release 1.0 (must fail); the patch generator on bad netlists |
| `make views-plane views-top` | hand-off views: GDS, LEF, Liberty, SPEF per corner, netlist, stand-alone SDC |
| `make rules-inputs-table` | the rule report on each level from the layout tool's database and from the DEF in OpenROAD, compared net by net, with a table of clock nets, trunk nets and violations; `RULES_TOP=` and `RULES_PLANE=` name other databases |
| `make test-trunk-blocks` | the rule report's trunk and leaf block settings on the routed top and on a small chip around its abstract, each case failing and passing |
| `make -f tb/Makefile run` | the top-level testbench's ten runs (release 1.0) |
| `make plane-bench` | the partition testbench's five runs at the partition's own ports |
| `make test-plane-bench` | the partition testbench on the RTL, where it must pass, and on a copy without `NO_MATCH_CODE`'s reset, where it must fail |

`build/` holds every result and is never committed.
