include = "signoff/tumut_eet.limits.toml"
name = "tumut_eet_r15"
design = "designs/tumut_eet_r15.json"

# The decks read the four partitions' layout in the top's GDS, on a die of
# 5.7 mm2.
patience = 3

[vars]
plane_views = "build/eet_plane_r15/results"

[files]
synth = "build/tumut_eet_r15/synth/tumut_eet.v"
def = "build/tumut_eet_r15/results/6_final.def"
gds = "build/tumut_eet_r15/results/6_final.gds"

# Release 1.5 lays the top out again for power around four release 1.5
# partitions, in release 1.3's outline, pins and partition pitch. The layout
# is new, so there is no [frozen] start; the outline is held by the locked
# die-area and aspect-ratio limits and the pins by the project's own pin
# comparison with release 1.3's abstract.
#
# Goals: power at most 42.76 mW, 10% below release 1.3's 47.521 mW and
# rounded down; 0.30 ns of setup slack kept for a later fix through a spare;
# hold not negative.
[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 42.76

# the top's spare list, a hand-off view, against the one just built
[[rebuilt]]
committed = "handoff/tumut_eet_spares_1.5.csv"
built = "build/tumut_eet_r15/results/tumut_eet_spares.csv"

[[mode]]
name = "func"
sdc = ["constraints/tumut_eet/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tumut_eet/shift.sdc"]

[[macro]]
name = "eet_plane"
lef = "$plane_views/eet_plane.lef"
gds = "build/eet_plane_r15/results/6_final.gds"
lib = { slow = "$plane_views/eet_plane_slow.lib", typical = "$plane_views/eet_plane_typ.lib", fast = "$plane_views/eet_plane_fast.lib" }
report = "build/eet_plane_r15/signoff/report.json"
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

# Faults of the release 1.5 clock gates in the top's trapping and framer,
# each the enable of one gate registered so that it acts a cycle late, in
# the release 1.5 RTL copy. Each fails every run of the top bench on codes,
# and the framer's also on latency.
[[fault]]
name = "r15_input_late"
build = "make r15-sources && tests/faults/r15_input_late.sh"
command = "make test-r15-bench R15_BENCHES=top"
says = "codes kymc 96968787b4b4a5a5, expected 9696e1e1b4b4a5a5"

[[fault]]
name = "r15_result_late"
build = "make r15-sources && tests/faults/r15_result_late.sh"
command = "make test-r15-bench R15_BENCHES=top"
says = "codes kymc 96968787d2d2a5a5, expected 9696e1e1b4b4a5a5"

[[fault]]
name = "r15_output_late"
build = "make r15-sources && tests/faults/r15_output_late.sh"
command = "make test-r15-bench R15_BENCHES=top"
says = "row 0 pair 0: beam_line_start 0"
