# tumut_eet flat timing, functional mode, wide-format derivative (release 2.0)

# This file is for timing both levels' netlists together, and only for that:
# the top's sign-off times the partitions by their views, where the line
# store is inside a macro. It is the base product's top SDC, which the
# derivative keeps, with the partition's one timing exception on each of the
# four partitions.
source [file join [file dirname [info script]] func.sdc]

# Line-store read data, in each partition: the SRAM's read is captured two
# edges after its read edge, with no access at the edge between, as the
# partition's own SDC states (constraints/eet_plane/func_wide.sdc); the
# assertion bound beside the benches (tb/line_store_schedule.sv) checks the
# schedule.
set line_store_reads [get_pins {u_plane_*/u_line_store.g_bank*.u_memory.u_macro/A_DOUT[*]}]
set_multicycle_path 2 -setup -through $line_store_reads
set_multicycle_path 1 -hold -through $line_store_reads
