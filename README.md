# Tumut-EET

Tumut-EET is the smoothing and color-trapping edge enhancer in the video path
of a color laser printer controller. It takes halftoned 1-bit cyan, magenta,
yellow and black planes from the raster controller on a 32-bit AXI4-Stream,
matches each pixel's 9x9 neighbourhood against 64 edge templates, turns the
winning class into an 8-bit pulse code of sub-pixel position and width,
widens lighter planes under darker edges, and sends each of the four beam
modulators two codes per core cycle. It is built on IHP SG13G2 at 115 MHz as
one top level, `tumut_eet`, holding four copies of the hardened partition
`eet_plane` (one per toner plane, each with three 512x64 SRAMs as its line
store).

![Routed top level: four partitions stacked c, m, y, k, the stream interface in the west column, trapping and the framer in the east column](runs/tumut_eet_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port-level behaviour [doc/interface.rst](doc/interface.rst), the integration
notes [doc/integration.rst](doc/integration.rst) and the review table
[doc/design_review.rst](doc/design_review.rst).

## Release 1.0

Release 1.0 is commit 9f46eb5. In the project's checkout,
`make signoff SIGNOFF_FLAGS=--release` ran the whole sign-off of both levels
with the release bars on its sign-off inputs (unchanged since commit
6bc296e, where the run began), then the project's own checks with the
hand-off scripts of 9f46eb5 and built every hand-off view:
`signoff run signoff/NAME.toml --release` gave SIGNOFF PASS for `eet_plane`
and for `tumut_eet`, with nothing open. Later commits change documents only
([runs/release.rst](runs/release.rst)). From a clean checkout of commit
4e2496f the same command rebuilt both layouts byte for byte and passed
again at both levels, with every own check.

## Targets and results

Figures are from the release runs at commit 6bc296e, recorded in
[runs/signoff.csv](runs/signoff.csv) and [runs/release.rst](runs/release.rst),
unless a row names another run. "Partition" is `eet_plane`, "top" is
`tumut_eet`, "flat" is the project's timing of both levels' netlists
together on the wires that sign-off extracts. SRAM timing comes from the
kit's Liberty at each corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow corner (1.08 V, 125 C), OCV 5% | 8.695 ns, WNS >= 0 | partition +0.629 ns, top +1.653 ns, flat +0.628 ns | release sign-off of each level; `make flat-timing-top` |
| stream clock 133 MHz, asynchronous | 7.518 ns, crossings <= 7.5 ns | met (top slack +1.653 ns is the worst of both clocks) | top release sign-off |
| hold at slow and fast corners, 50 ps uncertainty | WNS >= 0 | partition +0.061 ns, top +0.099 ns, flat +0.026 ns | release sign-off of each level; flat run |
| scan shift at 25 MHz | WNS >= 0 | setup: partition +30.995 ns, top +5.014 ns; hold: partition +0.061 ns, top +0.099 ns | release sign-off of each level |
| stream input delay / modulator output delay | 3.4 ns / 3.5 ns | met (sign-off's sdc and slack checks) | top release sign-off |
| clock insertion through the hierarchy | <= 5.1 ns | 2.71 ns (partition pins 0.34 to 0.37 ns, budget 1.8 ns) | `make insertion-delay-top` |
| partition utilization | 52% | 52.4% routed (114 rows, nearest row to 52%) | partition release sign-off; [runs/plane_outline.rst](runs/plane_outline.rst) |
| partition die area | <= 1,037,100 um² | 1,035,656 um² (2,403.36 x 430.92 um) | sign-off `goals` |
| top die area, aspect ratio | <= 5,716,000 um², 1.55 to 1.65 | 5,715,360 um² (3,024 x 1,890 um), 1.600 | sign-off `goals` |
| channels between partitions | <= 40 um | 22.68 um | `make check-routed-top` |
| static IR drop per rail, top + partition | <= 3% (1.0% + 2.0%) | VDD 0.14% + 0.15%, VSS 0.13% + 0.13% (top's are estimates, partitions by their own runs) | sign-off `ir` of both levels |
| clock nets above the leaf stage on Metal4/Metal5, padding, reserved Metal5 tracks | no violation | 0, 0, 0 at both levels | rule report on the routed databases |
| reserved Metal5 tracks open in the hand-off abstract | every track | 1,124 of 1,124 (top), 256 of 256 (partition) | `make check-abstract` |
| hand-off SDC and SPEF give sign-off's slack | within 10 ps | WNS within 1.3 ps, every endpoint (5,557 func, 4,919 shift) within 1.3 ps, slow and fast | `make check-handoff-timing` |
| latency, every pixel | <= 4 line periods + 16 cycles, identical | 4P + 12 for every pixel (spread 0, excess 12) | bench runs, all ten |
| throughput | 2 pixels per plane per core cycle | 2.000 | bench run `workload` |
| partition cells (estimate) | about 15,000 | 15,573 synthesized, 19,027 routed | sign-off `size`, `placement` |
| top's own cells (estimate) | about 12,000 | 2,952 synthesized, 4,388 placed | top release sign-off |
| DRC, LVS, router violations, antennas | none | none at both levels (SRAMs and, at the top, partitions as black boxes) | sign-off `drc`, `lvs`, `routing`, `antenna` |

## Status

Closed: both levels are routed to GDS and pass the whole sign-off with the
release bars, in both modes (`func` and `shift`) at the slow, typical and
fast corners, with no pending row; the outline goals hold; the project's
own checks (flat timing, insertion delay, the floorplan and
manufacturability reports, the reserved tracks in the abstracts, the
hand-off timing check, scan shift through all twenty chains and the reset X
check) pass on the same layouts. The RTL is frozen at commit 22e28af.

Open: nothing is pending at either level. These are not checked: metal
density (no metal fill is laid), the inside of the kit's SRAMs (black boxes
in DRC and LVS), glitch power, and the typical corner in the hand-off
timing check. Five mutants survive the top's bench in the mutation check
within its bars; the testbench documentation lists them with the reason no
port behaviour shows them. The partition's own bench catches one of them,
the lost reset of `NO_MATCH_CODE`, in the partition's function check at
commit 29ba809, which then catches 30 of 30 drawn mutants. It is an extra
bench, so at a release the partition's score stays at 29 of 30. The static
IR drop is fed at every supply pin of each level's top layer, as the chip's
grid will feed it.

## Hand-off views

| View | Make target | Files in build/tumut_eet/results (and build/eet_plane/results) |
|---|---|---|
| GDS | `views-top` | `tumut_eet.gds`, partitions and SRAMs merged in |
| abstract | `views-top`, `views-plane` | `tumut_eet.lef`, `eet_plane.lef`, reserved Metal5 tracks open |
| timing views | `views-top`, `views-plane` | `tumut_eet_{slow,typ,fast}.lib`, `eet_plane_{slow,typ,fast}.lib` |
| netlist | `views-top`, `views-plane` | `tumut_eet.v`, `eet_plane.v` |
| parasitics | `views-top`, `views-plane` | `tumut_eet_{slow,typ,fast}.spef`, `eet_plane_{slow,typ,fast}.spef` |
| constraints | `views-top` | `tumut_eet_func.sdc`, `tumut_eet_shift.sdc`, stand-alone |
| rule script | none | [flow/rules/](flow/rules/README.rst) |

How to use them is in the integration notes.

## Building

You need the machine's tool set: the `signoff` command (the project's
sign-off; nothing else in the project judges what it checks), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator and
KLayout, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), which holds everything
that names them.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, coverage, mutants), the partition testbench and its failing case, both levels through routing with their checks, early sign-off, scan shift and reset X checks |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the whole sign-off, the project's own checks and builds the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views-plane views-top` | hand-off views: GDS, LEF, Liberty, SPEF per corner, netlist, stand-alone SDC |
| `make rules-inputs-table` | the rule report on each level from the layout tool's database and from the DEF in OpenROAD, compared net by net, with a table of clock nets, trunk nets and violations; `RULES_TOP=` and `RULES_PLANE=` name other databases |
| `make test-trunk-blocks` | the rule report's trunk block setting on the routed top and on a small chip around its abstract |
| `make -f tb/Makefile run` | the top-level testbench's ten runs |
| `make plane-bench` | the partition testbench's five runs at the partition's own ports |
| `make test-plane-bench` | the partition testbench on the RTL, where it must pass, and on a copy without `NO_MATCH_CODE`'s reset, where it must fail |

`build/` holds every result and is never committed.
