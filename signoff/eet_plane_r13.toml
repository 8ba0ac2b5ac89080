include = "signoff/eet_plane.limits.toml"
name = "eet_plane_r13"
design = "designs/eet_plane_r13.json"

[files]
synth = "build/eet_plane_r13/synth/eet_plane.v"
def = "build/eet_plane_r13/results/6_final.def"
gds = "build/eet_plane_r13/results/6_final.gds"

# Release 1.3 is a metal-only change on the routed release 1.2 partition:
# spare cells take the isolated-dot rule, only the changed nets are routed
# again, on Via1 to Metal4, and every cell, fill included, stays where
# release 1.2 put it. Metal1 is kept as a mask but is not listed: this check
# takes each new Via1's bottom enclosure as a Metal1 change, although every
# one lies inside a cell's Metal1 pin. The GDS comparison holds the Metal1
# mask instead, and fails on any difference.
[frozen]
start = "build/eet_plane_r13/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 must fit wafers made on release 1.2's base masks, with new Via1 to Metal4 masks only"

# Release 1.3 goals: no cell added, removed, resized or moved; no more nets
# routed again than the change's count; power within 1% of release 1.2
# (10.94 mW); the release 1.2 margins of setup and hold.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44

[[goal]]
figure = "power_mw"
max = 11.05

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# the spare list, a hand-off view, with the used spares marked
[[rebuilt]]
committed = "handoff/eet_plane_spares_1.3.csv"
built = "build/eet_plane_r13/results/eet_plane_spares.csv"

[[mode]]
name = "func"
sdc = ["constraints/eet_plane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eet_plane/shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[extra_bench]]
top = "tb_eet_plane"
files = ["build/r13/src/tb/tb_eet_plane.sv"]
plusargs = [
    "+test=reset_values +verilator+rand+reset+2 +verilator+seed+11",
    "+test=registers",
    "+test=templates",
    "+test=resets +verilator+rand+reset+2 +verilator+seed+13",
    "+test=widths",
    "+test=isolated +verilator+rand+reset+2 +verilator+seed+17",
]

# Faults of the isolated-dot rule that leave release 1.2's codes where the
# rule must not act: each is planted in the release 1.3 RTL copy.
[[fault]]
name = "r13_density_two"
build = "make r13-sources && tests/faults/r13_density_two.sh"
fails = "bench"

[[fault]]
name = "r13_center_ignored"
build = "make r13-sources && tests/faults/r13_center_ignored.sh"
fails = "bench"

[[fault]]
name = "r13_enable_ignored"
build = "make r13-sources && tests/faults/r13_enable_ignored.sh"
fails = "bench"

# After a reset only a full packet makes the configuration valid, and it
# writes every NO_MATCH_CODE, so only the partition bench sees the reset
# value of ISOLATED_DOT.
[[fault]]
name = "r13_reset_one"
build = "make r13-sources && tests/faults/r13_reset_one.sh"
command = "make r13-plane-bench"
says = "FAIL  isolated"
