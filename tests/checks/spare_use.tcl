# Spare pins moved onto signal nets

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DESIGN_DEF)
set block [ord::get_db_block]

# move each PIN of CONNECT onto the net of its SOURCE pin (INST/PIN=INST/PIN)
foreach pair $::env(CONNECT) {
    lassign [split $pair =] target source
    set target_iterm [[$block findInst [file dirname $target]] findITerm [file tail $target]]
    set net [[[$block findInst [file dirname $source]] findITerm [file tail $source]] getNet]
    set old [$target_iterm getNet]
    $target_iterm disconnect
    $target_iterm connect $net
    puts "spare use: $target moved from net [$old getName] to net [$net getName]"
}

write_def $::env(EDITED_DEF)
