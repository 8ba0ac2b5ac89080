# Clock trunk layers for the router

# The router's clock layer range leaves out the nets into clock gates and
# into a hardened block's clock pin, which it takes for leaf nets. Give every
# trunk net of the rule script the clock layers by the router's own per-net
# setting, after the clock tree is built.
source [file join [file dirname [file normalize [info script]]] .. flow rules manufacturability.tcl]
manufacturability::apply

set trunk_nets [manufacturability::trunk_nets [ord::get_db_block]]
if {[llength $trunk_nets]} {
    set_net_routing -layers [join $manufacturability::clock_layers -] \
        [get_nets [lmap net $trunk_nets { $net getName }]]
}
puts "clock trunks: [llength $trunk_nets] nets held to [join $manufacturability::clock_layers -]"
