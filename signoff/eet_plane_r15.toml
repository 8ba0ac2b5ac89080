include = "signoff/eet_plane.limits.toml"
name = "eet_plane_r15"
design = "designs/eet_plane_r15.json"

# The mutation check's proof that a mutant of a gate's enable changes no
# output did not finish within the default time on the matcher's logic.
patience = 3

[files]
synth = "build/eet_plane_r15/synth/eet_plane.v"
def = "build/eet_plane_r15/results/6_final.def"
gds = "build/eet_plane_r15/results/6_final.gds"

# Release 1.5 lays the partition out again for power, from release 1.3's RTL
# with the release 1.5 patch, at 8.695 ns. Its width, pins, pin order and
# clock pin are release 1.3's; its height comes from the outline script and
# is held by the locked die-area limit. The layout is new, so there is no
# [frozen] start.
#
# Goals: power at most 9.85 mW, 10% below release 1.3's 10.946 mW and
# rounded down; 0.30 ns of setup slack kept for a later fix through a spare
# at the edge of its reach; hold not negative.
[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 9.85

# the spare list, a hand-off view, against the one just built
[[rebuilt]]
committed = "handoff/eet_plane_spares_1.5.csv"
built = "build/eet_plane_r15/results/eet_plane_spares.csv"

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
files = ["build/r15/src/tb/tb_eet_plane.sv"]
plusargs = [
    "+test=reset_values +verilator+rand+reset+2 +verilator+seed+11",
    "+test=registers",
    "+test=templates",
    "+test=resets +verilator+rand+reset+2 +verilator+seed+13",
    "+test=widths",
    "+test=isolated +verilator+rand+reset+2 +verilator+seed+17",
    "+test=priority",
]

# Faults of the release 1.5 clock gates in the partition, each the enable of
# one gate registered so that it acts a cycle late, in the release 1.5 RTL
# copy. The matcher and pulse generator gates open only in an edge that
# gives their stage a new value, so a late one lets that edge pass and opens
# in the next, after the stage behind it has already compared. Each fails
# the partition bench, as the window's column gate does.
[[fault]]
name = "r15_column_late"
build = "make r15-sources && tests/faults/r15_column_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 0: codes a5a5, expected a5c3"

[[fault]]
name = "r15_code_late"
build = "make r15-sources && tests/faults/r15_code_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 3: summaries 000, expected 041"

[[fault]]
name = "r15_stage_1_pixel_0_late"
build = "make r15-sources && tests/faults/r15_stage_1_pixel_0_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 3: summaries 040, expected 041"

[[fault]]
name = "r15_stage_1_upper_pixel_0_late"
build = "make r15-sources && tests/faults/r15_stage_1_upper_pixel_0_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 4 pair 2: codes 5a5a, expected 5a2a"

[[fault]]
name = "r15_stage_2_pixel_0_late"
build = "make r15-sources && tests/faults/r15_stage_2_pixel_0_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 3: summaries 040, expected 041"

[[fault]]
name = "r15_stage_3_pixel_0_late"
build = "make r15-sources && tests/faults/r15_stage_3_pixel_0_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 3: summaries 040, expected 041"

[[fault]]
name = "r15_stage_1_pixel_1_late"
build = "make r15-sources && tests/faults/r15_stage_1_pixel_1_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 3: summaries 001, expected 041"

[[fault]]
name = "r15_stage_1_upper_pixel_1_late"
build = "make r15-sources && tests/faults/r15_stage_1_upper_pixel_1_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 4 pair 6: codes 5a5a, expected 2a5a"

[[fault]]
name = "r15_stage_2_pixel_1_late"
build = "make r15-sources && tests/faults/r15_stage_2_pixel_1_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 3: summaries 001, expected 041"

[[fault]]
name = "r15_stage_3_pixel_1_late"
build = "make r15-sources && tests/faults/r15_stage_3_pixel_1_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 3: summaries 001, expected 041"

[[fault]]
name = "r15_read_late"
build = "make r15-sources && tests/faults/r15_read_late.sh"
command = "make test-r15-bench R15_BENCHES=partition"
says = "row 0 pair 3: summaries 000, expected 041"
