include = "signoff/eet_plane.limits.toml"
name = "eet_plane_trial12"
design = "designs/eet_plane.json"

[files]
synth = "build/eet_plane_trial12/synth/eet_plane.v"
def = "build/eet_plane_trial12/results/6_final.def"
gds = "build/eet_plane_trial12/results/6_final.gds"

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
