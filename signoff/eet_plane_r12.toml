include = "signoff/eet_plane.limits.toml"
name = "eet_plane_r12"
design = "designs/eet_plane.json"

[files]
synth = "build/eet_plane_r12/synth/eet_plane.v"
def = "build/eet_plane_r12/results/6_final.def"
gds = "build/eet_plane_r12/results/6_final.gds"

# Release 1.2 lays the partition out again with spare cells, in the ports,
# pins and outline of release 1.0, so that the top's abstract stays valid.
[frozen]
start = "build/eet_plane_r12/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 adds spare cells to the partition; its abstract at the top must stay that of release 1.0"

# Release 1.2 goals: power within 2 % of release 1.1 (10.81 mW), and 0.30 ns
# of setup slack left for a later fix through long spare wires.
[[goal]]
figure = "power_mw"
max = 11.03

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# the spare list, a hand-off view, against the one just built
[[rebuilt]]
committed = "handoff/eet_plane_spares.csv"
built = "build/eet_plane_r12/results/eet_plane_spares.csv"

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
files = ["tb/tb_eet_plane.sv"]
plusargs = [
    "+test=reset_values +verilator+rand+reset+2 +verilator+seed+11",
    "+test=registers",
    "+test=templates",
    "+test=resets +verilator+rand+reset+2 +verilator+seed+13",
    "+test=widths",
]
