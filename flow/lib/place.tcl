# Placement

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/settings.tcl

foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $build/3_1_global.odb
set_dont_use [get_lib_cells $dont_use_cells]
read_constraints $constraints/$main_mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Stitch the scan chains by location. This runs in a session of its own
# after global placement, because repair_design crashed when the chains
# were stitched in the placer's session. A level may stitch its own way.
if {[file exists flow/$level/scan_stitch.tcl]} {
  source flow/$level/scan_stitch.tcl
} else {
  source flow/lib/scan_stitch.tcl
}

# Give every constant load its own tie cell, after stitching so that the
# scan inputs' tie is gone
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
}

# Buffer the ports, after stitching so that the scan ports get theirs too
buffer_ports -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks
repair_timing -setup -repair_tns 100

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check and report
check_macros
check_supplies
check_constraints $main_mode
estimate_parasitics -placement
set stage 3_place
source flow/lib/report_timing.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
write_settings $build/settings.json
