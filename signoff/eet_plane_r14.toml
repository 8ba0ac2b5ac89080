include = "signoff/eet_plane.limits.toml"
name = "eet_plane_r14"
design = "designs/eet_plane_r14.json"

[files]
synth = "build/eet_plane_r14/synth/eet_plane.v"
def = "build/eet_plane_r14/results/6_final.def"
gds = "build/eet_plane_r14/results/6_final.gds"

# Release 1.4, the 135 MHz grade, lays the partition out again from the
# patched RTL at 7.407 ns, in release 1.3's ports, pins, pin order and
# outline, so that it drops into the chip where release 1.3 sits.
[frozen]
start = "build/eet_plane_r14/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 135 MHz grade must take release 1.3's place at the top, with the same abstract outline and pins"

# Release 1.4 goals: the grade's clock, 0.30 ns of setup slack kept for a
# later fix through a spare at the edge of its reach, and power at most 3%
# over release 1.3's 10.946 mW scaled by the clock (x 8.695 / 7.407).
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
max = 13.23

# the spare list, a hand-off view, against the one just built
[[rebuilt]]
committed = "handoff/eet_plane_spares_1.4.csv"
built = "build/eet_plane_r14/results/eet_plane_spares.csv"

[[mode]]
name = "func"
sdc = ["constraints/eet_plane/func_135.sdc"]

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
files = ["build/r14/src/tb/tb_eet_plane.sv", "tb/line_store_schedule.sv"]
plusargs = [
    "+test=reset_values +verilator+rand+reset+2 +verilator+seed+11",
    "+test=registers",
    "+test=templates",
    "+test=resets +verilator+rand+reset+2 +verilator+seed+13",
    "+test=widths",
    "+test=isolated +verilator+rand+reset+2 +verilator+seed+17",
]

# Faults of the line-store schedule, each planted in the release 1.4 RTL
# copy. The schedule's checker is bound beside the benches, which can't
# reach inside the design, so the faults run the project's own test of both
# benches with the checker at the grade's clock: a capture one edge early
# and an access between a read and its capture fail the checker. A read
# issued a cycle late fails the benches' codes, and the checker, which holds
# every access to the schedule, stops the run at that read first.
[[fault]]
name = "r14_capture_early"
build = "make r14-sources && tests/faults/r14_capture_early.sh"
command = "make test-r14-bench R14_PERIODS=7.407"
says = "without a read two edges before"

[[fault]]
name = "r14_access_between"
build = "make r14-sources && tests/faults/r14_access_between.sh"
command = "make test-r14-bench R14_PERIODS=7.407"
says = "between a read and its capture"

[[fault]]
name = "r14_read_late"
build = "make r14-sources && tests/faults/r14_read_late.sh"
command = "make test-r14-bench R14_PERIODS=7.407"
says = "read word 1 at"

# A read at a line head on a line of one group reads a group past the line;
# its data reaches only pixels outside the line, which the window masks, so
# only the checker sees it.
[[fault]]
name = "r14_read_beyond_line"
build = "make r14-sources && tests/faults/r14_read_beyond_line.sh"
command = "make test-r14-bench R14_PERIODS=7.407"
says = "beyond the line's"
