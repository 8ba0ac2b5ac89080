include = "signoff/eet_plane.limits.toml"
design = "designs/eet_plane.json"

[files]
synth = "build/eet_plane/synth/eet_plane.v"
def = "build/eet_plane/eet_plane_placed.def"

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
