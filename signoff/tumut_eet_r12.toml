include = "signoff/tumut_eet.limits.toml"
name = "tumut_eet_r12"
design = "designs/tumut_eet_eco.json"

# The decks read the four partitions' layout in the top's GDS, on a die of
# 5.7 mm2.
patience = 3

[vars]
plane_views = "build/eet_plane_r12/results"

[files]
synth = "build/tumut_eet_eco/synth/tumut_eet.v"
def = "build/tumut_eet_r12/results/6_final.def"
gds = "build/tumut_eet_r12/results/6_final.gds"

# Release 1.2 adds spare clusters to the routed release 1.1 top. The spares
# and the leaf buffers that some spare flops hang on are its only new cells.
[frozen]
start = "build/tumut_eet_r12/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_c*"]
reason = "release 1.2 adds spare clusters (spare_c*: logic, ties, and spare flops on leaves of their clock or on new leaf buffers spare_c*_clock_buffer) to the routed release 1.1 top, for metal-only fixes"

# Release 1.2 goal: power within 2 % of release 1.1 (46.86 mW), the spares'
# clock included.
[[goal]]
figure = "power_mw"
max = 47.80

[[goal]]
figure = "cells_moved"
max = 0

# the spare list, a hand-off view, against the one just built
[[rebuilt]]
committed = "handoff/tumut_eet_spares.csv"
built = "build/tumut_eet_r12/results/tumut_eet_spares.csv"

[[mode]]
name = "func"
sdc = ["constraints/tumut_eet/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tumut_eet/shift.sdc"]

[[macro]]
name = "eet_plane"
lef = "$plane_views/eet_plane.lef"
gds = "build/eet_plane_r12/results/6_final.gds"
lib = { slow = "$plane_views/eet_plane_slow.lib", typical = "$plane_views/eet_plane_typ.lib", fast = "$plane_views/eet_plane_fast.lib" }
report = "build/eet_plane_r12/signoff/report.json"
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and its four chains are stitched after global placement; the RTL ties scan_out[19:16] low"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "the stream FIFO's pointers, Gray coded, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_ready"]
reason = "rises once after the core reset is released and holds s_axis_tready low until then, through a two-flop synchronizer into clk_stream"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.gen_entry[*].word"]
reason = "FIFO storage, written on clk_stream and read on clk_core only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_stream_n"]
modes = ["func"]
reason = "either pin resets both domains, asserted at once and released through each domain's two-flop reset synchronizer; test_mode bypasses them in shift"
