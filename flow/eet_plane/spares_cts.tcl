# Spare clock gates into the built tree

# Put each spare flop's clock gate between the flop and its leaf, ahead of
# the timing repair. The tree builder took the flops as sinks like any
# register. As sinks themselves the gates took leaves and levels of their
# own, 0.35 mW of clock power, and hung on free places of the built tree
# they found none near in some trees.
source [file join [file dirname [file normalize [info script]]] .. scripts spares.tcl]
set block [ord::get_db_block]
set inserted 0
foreach gate [$block getInsts] {
    if {![string match spare_c*_clock_gate [$gate getName]]} continue
    set name [string range [$gate getName] 0 end-[string length _clock_gate]]
    set leaf [spares::insert_gate $name]
    incr inserted
    puts "spares: ${name}_clock_gate on [$leaf getName]"
}
puts "spares: $inserted spare clock gates put in"

source [file join [file dirname [file normalize [info script]]] post_cts.tcl]
