# SRAM read data loads

# Reads a sign-off run's database, Liberty and extracted slow-corner wires,
# and prints the largest load on any SRAM A_DOUT pin for the run table. The
# limit of 0.064 pF is the sign-off's electrical check to judge.
set run $::env(SIGNOFF_RUN)
set corner slow_1p08V_125C
set platform $::env(PLATFORM_DIR)
set sram_lib [glob -nocomplain $run/liberty$platform/lib/RM_IHPSG13_1P_*_${corner}.lib]
if {[llength $sram_lib] != 1} {
    error "dout-load: expected one SRAM Liberty in $run/liberty, found [llength $sram_lib]"
}
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
read_liberty [lindex $sram_lib 0]
read_db $run/layout/final.odb

set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# take each A_DOUT net's total load, pins and wire, the larger of rise and fall
set pins [get_pins -hierarchical */A_DOUT*]
if {[llength $pins] == 0} {
    error "dout-load: no A_DOUT pin in $run/layout/final.odb"
}
set worst_load -1.0
set worst_pin ""
foreach pin $pins {
    set load [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}]
    if {$load > $worst_load} {
        set worst_load $load
        set worst_pin [get_full_name $pin]
    }
}
puts [format "dout-load: %d A_DOUT pins, worst %s %.3f fF at %s (limit 64 fF)" \
    [llength $pins] $worst_pin $worst_load $corner]
