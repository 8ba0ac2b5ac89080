include = "signoff/eet_plane_wide.limits.toml"
name = "eet_plane_wide"
design = "designs/eet_plane_wide.json"

[files]
synth = "build/eet_plane_wide/synth/eet_plane.v"
def = "build/eet_plane_wide/results/6_final.def"
gds = "build/eet_plane_wide/results/6_final.gds"

# Release 2.0, the wide-format derivative, lays the partition out in a new
# outline: the released width and pins, its height from two 1024x64 SRAMs.
# The outline is held by the locked die-area goal, so no [frozen] start.
#
# Goals: 0.30 ns of setup slack kept for a later fix through a spare at the
# edge of its reach, hold not negative, and power at most release 1.3's
# 10.946 mW plus the 1024x64's extra read and write energy at one
# read-modify-write every four cycles at 115 MHz (1.548 mW), plus 3%.
[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 12.87

# the spare list, a hand-off view, against the one just built
[[rebuilt]]
committed = "handoff/eet_plane_spares_2.0.csv"
built = "build/eet_plane_wide/results/eet_plane_spares.csv"

[[mode]]
name = "func"
sdc = ["constraints/eet_plane/func_wide.sdc"]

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
files = ["build/r20/src/tb/tb_eet_plane.sv", "tb/line_store_schedule.sv"]
plusargs = [
    "+test=reset_values +verilator+rand+reset+2 +verilator+seed+11",
    "+test=registers",
    "+test=templates",
    "+test=resets +verilator+rand+reset+2 +verilator+seed+13",
    "+test=widths",
    "+test=isolated +verilator+rand+reset+2 +verilator+seed+17",
]

# Faults of the derivative's line store, each planted in the release 2.0
# RTL copy. The schedule's checker is bound beside the benches, which can't
# reach inside the design, so the faults run the project's own test of both
# benches with the checker at the product's clock. The bank boundary one word
# off and the 11-bit read ahead change no output, so only the checker sees
# them; the old 10,240 limit fails the case wide's status checks.
[[fault]]
name = "r20_bank_boundary"
build = "make r20-sources && tests/faults/r20_bank_boundary.sh"
command = "make test-r20-bench"
says = "where the schedule writes group"

[[fault]]
name = "r20_old_limit"
build = "make r20-sources && tests/faults/r20_old_limit.sh"
command = "make test-r20-bench"
says = "status valid/config/framing/underrun"

[[fault]]
name = "r20_narrow_read_ahead"
build = "make r20-sources && tests/faults/r20_narrow_read_ahead.sh"
command = "make test-r20-bench"
says = "where the schedule has no access"

[[fault]]
name = "r20_capture_early"
build = "make r20-sources && tests/faults/r20_capture_early.sh"
command = "make test-r20-bench"
says = "without a read two edges before"

[[fault]]
name = "r20_access_between"
build = "make r20-sources && tests/faults/r20_access_between.sh"
command = "make test-r20-bench"
says = "between a read and its capture"


# Sign-off's mutation check once left this inversion alive, when the case
# wide's whole page had two lines; its nine lines now fill every age of the
# second SRAM's words, and the bench's codes fail.
[[fault]]
name = "r20_bank1_bit"
build = "make r20-sources && tests/faults/r20_bank1_bit.sh"
command = "make test-r20-bench"
says = "codes kymc"
