include = "signoff/tumut_eet.limits.toml"
design = "designs/tumut_eet.json"

[vars]
# the partition's abstract and timing views: its own run's, or preliminary ones
# (make plane-views-top) before it has routed
plane_views = "build/eet_plane/results"

[files]
synth = "build/tumut_eet/synth/tumut_eet.v"
def = "build/tumut_eet/results/6_final.def"
gds = "build/tumut_eet/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tumut_eet/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tumut_eet/shift.sdc"]

[[macro]]
name = "eet_plane"
lef = "$plane_views/eet_plane.lef"
gds = "build/eet_plane/results/6_final.gds"
lib = { slow = "$plane_views/eet_plane_slow.lib", typical = "$plane_views/eet_plane_typ.lib", fast = "$plane_views/eet_plane_fast.lib" }
report = "build/eet_plane/signoff/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and its four chains are stitched after global placement; the RTL ties scan_out[19:16] low"
