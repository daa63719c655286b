# Global placement

source flow/lib/views.tcl
source flow/lib/checks.tcl

foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $build/2_floorplan.odb
set_dont_use [get_lib_cells $dont_use_cells]
read_constraints $constraints/$main_mode.sdc

# Estimate wires with the platform's layer values
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density
write_db $build/3_1_global.odb
