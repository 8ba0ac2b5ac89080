include = "signoff/tumut_eet.limits.toml"
design = "designs/tumut_eet.json"

[vars]
# the partition's abstract; the preliminary one of its floorplan until its own run writes one
plane_lef = "build/tumut_eet/plane_views/eet_plane.lef"

[files]
synth = "build/tumut_eet/synth/tumut_eet.v"

[[mode]]
name = "func"
sdc = ["constraints/tumut_eet/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tumut_eet/shift.sdc"]

[[macro]]
name = "eet_plane"
lef = "$plane_lef"
