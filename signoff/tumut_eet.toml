include = "signoff/tumut_eet.limits.toml"
design = "designs/tumut_eet.json"

[vars]
# the partition's abstract and timing views; preliminary ones until its own run writes them
plane_views = "build/tumut_eet/plane_views"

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
lef = "$plane_views/eet_plane.lef"
lib = { slow = "$plane_views/eet_plane_slow.lib", typical = "$plane_views/eet_plane_typ.lib", fast = "$plane_views/eet_plane_fast.lib" }
