# Routing layer settings of the start database, as commands for the change

read_db $::env(START_ODB)
set block [ord::get_db_block]
set stream [open $::env(LAYER_SETTINGS) w]
foreach setting {MinRoutingLayer MaxRoutingLayer MinLayerForClock MaxLayerForClock} {
    puts $stream "\$block set$setting [$block get$setting]"
}
close $stream
