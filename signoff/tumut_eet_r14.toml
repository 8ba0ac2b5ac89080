include = "signoff/tumut_eet.limits.toml"
name = "tumut_eet_r14"
design = "designs/tumut_eet_r14.json"

# The decks read the four partitions' layout in the top's GDS, on a die of
# 5.7 mm2.
patience = 3

[vars]
plane_views = "build/eet_plane_r14/results"

[files]
synth = "build/tumut_eet_r14/synth/tumut_eet.v"
def = "build/tumut_eet_r14/results/6_final.def"
gds = "build/tumut_eet_r14/results/6_final.gds"

# Release 1.4, the 135 MHz grade, keeps release 1.3's routed top (release
# 1.2's file, byte for byte) with the release 1.4 partition's views and GDS.
# No [frozen] and no goals on the frozen figures: a comparison with release
# 1.3's layout compares identical content and can not fail. The start check
# (flow/scripts/start_check.sh: the routed DEF's SHA-256 must equal
# 32cfa42a...) holds the top's layout, seen failing on a moved filler in
# `make test-start-check`.

# Release 1.4 goals: the grade's clock, 0.30 ns of setup slack, and power at
# most 3% over release 1.3's 47.521 mW scaled by the clock (x 8.695 / 7.407).
[[goal]]
figure = "period_ns"
max = 7.407

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 57.46

# the top's spare list, a hand-off view, unchanged by release 1.3
[[rebuilt]]
committed = "handoff/tumut_eet_spares.csv"
built = "build/tumut_eet_r12/results/tumut_eet_spares.csv"

[[mode]]
name = "func"
sdc = ["constraints/tumut_eet/func_135.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tumut_eet/shift.sdc"]

[[macro]]
name = "eet_plane"
lef = "$plane_views/eet_plane.lef"
gds = "build/eet_plane_r14/results/6_final.gds"
lib = { slow = "$plane_views/eet_plane_slow.lib", typical = "$plane_views/eet_plane_typ.lib", fast = "$plane_views/eet_plane_fast.lib" }
report = "build/eet_plane_r14/signoff/report.json"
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
