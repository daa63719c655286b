# Placement

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/settings.tcl

foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $build/3_1_global.odb
read_constraints $constraints/$main_mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Stitch the scan chains by location. This runs in a session of its own
# after global placement, because repair_design crashed when the chains
# were stitched in the placer's session.
source flow/lib/scan_stitch.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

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
