# Partition synthesis

lassign $argv top out_dir sdc_file rtl_dir
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, SRAM view last; the wide-format derivative names
# its 1024x64 in SRAM
set sram [expr {[info exists ::env(SRAM)] ? $::env(SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef

# Read the top's own file, and take each module below it from its file in the
# RTL folder, one module a file.
read_rtl -top $top -library_dir $rtl_dir $rtl_dir/$top.v

# Keep every register of the text under its own name, so that the sign-off's
# register checks and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Hold every instantiated clock gate, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Build at the effort that the caller names: medium for release 1.0, high
# for release 1.2, whose logic came out 8 % smaller.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages -removed $out_dir/removed_registers.txt

# results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
