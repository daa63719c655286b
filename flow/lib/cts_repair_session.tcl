# Clock tree repair session

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/$level/clock.tcl

# Repair here only where the tree's session wrote its database for it
if {![info exists cts_repair_session] || !$cts_repair_session} {
  puts "Clock: the level repairs in the tree's own session"
  exit
}
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

read_corner_views
read_db $build/4_1_tree.odb
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source flow/lib/cts_repair.tcl
