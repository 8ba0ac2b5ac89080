# Top-level synthesis

lassign $argv out_dir sdc_file rtl_dir plane_lib
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, the partition's timing view last once it exists
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$plane_lib ne ""} {
    read_liberty $plane_lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# sources, with each partition kept as an instance of eet_plane
read_rtl -top tumut_eet -blackbox eet_plane [lsort [glob $rtl_dir/*.v]]

# Keep every register of the text under its own name, as in the partition.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Hold every instantiated clock gate, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# build
synthesize -stages $out_dir/stages -removed $out_dir/removed_registers.txt

# results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/tumut_eet.v
