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

## Targets and results

Figures are from the whole sign-off runs recorded in
[runs/signoff.csv](runs/signoff.csv) and the run records in [runs/](runs/),
each naming its commit. "Partition" is `eet_plane`, "top" is `tumut_eet`.
SRAM timing comes from the kit's Liberty at each corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow corner (1.08 V, 125 C), OCV 5% | 8.695 ns, WNS >= 0 | partition +0.290 ns, top +1.623 ns, flat +0.290 ns | partition sign-off at c696f32; top sign-off at c009d98; `make flat-timing-top` at 1e7700c ([runs/top_routing.rst](runs/top_routing.rst)) |
| stream clock 133 MHz, asynchronous | 7.518 ns, crossings <= 7.5 ns | met (top slack +1.623 ns is the worst of both clocks) | top sign-off at c009d98 |
| hold at slow and fast corners, 50 ps uncertainty | WNS >= 0 | partition +0.070 ns, top +0.079 ns, flat +0.046 ns | sign-off of each level; flat run as above |
| scan shift at 25 MHz | WNS >= 0 | setup: partition +30.657 ns, top +4.778 ns; hold: partition +0.086 ns, top +0.079 ns | top sign-off at c009d98 |
| stream input delay / modulator output delay | 3.4 ns / 3.5 ns | met (sign-off's sdc and slack checks) | top sign-off at c009d98 |
| clock insertion through the hierarchy | <= 5.1 ns | 2.56 ns (partition pins 0.37 to 0.39 ns) | `make insertion-delay-top` at 1e7700c |
| partition utilization | 52% | 50.5% routed (28 rows of 15.12 um would give 53.9%) | [runs/plane_routing.rst](runs/plane_routing.rst) |
| channels between partitions | <= 40 um | 15.12 um | `make check-routed-top` |
| static IR drop per rail, top + partition | <= 3% (1.0% + 2.0%) | VDD 0.110% + 0.146%, VSS 0.306% + 0.136% | sign-off `ir` of both levels |
| clock nets above the leaf stage on Metal4/Metal5, padding, reserved Metal5 tracks | no violation | 0, 0, 0 at both levels | rule report on the routed databases |
| latency, every pixel | <= 4 line periods + 16 cycles, identical | 4P + 12 for every pixel (spread 0, excess 12) | bench runs, all ten |
| throughput | 2 pixels per plane per core cycle | 2.000 | bench run `workload` |
| partition cells (estimate) | about 15,000 | 15,573 synthesized, 18,965 routed | sign-off `size`; [runs/sizing.rst](runs/sizing.rst) |
| top's own cells (estimate) | about 12,000 | 2,950 synthesized, 4,348 placed | top sign-off at c009d98 |
| DRC, LVS, router violations, antennas | none | none at both levels (SRAMs and, at the top, partitions as black boxes) | sign-off `drc`, `lvs`, `routing`, `antenna` |

## Status

Both levels are routed to GDS and signed off: the whole sign-off run gave
SIGNOFF PASS for `eet_plane` at commit c696f32 and for `tumut_eet` at commit
c009d98, in both modes (`func` and `shift`) at the slow, typical and fast
corners, with no pending row. The project's own checks (flat timing across
the hierarchy, insertion delay, the floorplan and manufacturability reports
on the routed databases, scan shift through all twenty chains and the reset
X check) pass on the same layouts.

A clean-checkout rebuild with `make signoff` repeated both passes (the
partition at commit 5208ff6, the top at commit e38ca94) and the project's own
checks at commit 541aec7
([runs/top_routing.rst](runs/top_routing.rst), "Clean-checkout sign-off").

The RTL is frozen at commit 22e28af. An RTL change from here on needs a
reason from a report, a review or a failing test, and is made as an ECO.

Not checked: metal density (no metal fill is laid), the inside of the
kit's SRAMs (black boxes in DRC and LVS), and glitch power. The static IR
drop is fed at every supply pin of each level's top layer, as the chip's
grid will feed it; the two levels' drops are added in the table above.

## Building

You need the machine's tool set: the `signoff` command (the project's
sign-off; nothing else in the project judges what it checks), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator and
KLayout, and the team's synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), which holds everything
that names them.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, coverage, mutants), both levels through routing with their checks, early sign-off, scan shift and reset X checks |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs the whole sign-off and the project's own checks |
| `make views-plane views-top` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make -f tb/Makefile run` | the testbench's ten runs |

`build/` holds every result and is never committed.
