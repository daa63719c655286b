# Floorplan

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/settings.tcl

# Read the netlist
foreach file [lef_files] {
  read_lef $file
}
foreach file [liberty_files SS] {
  read_liberty $file
}
read_verilog $build/1_synth.v
link_design $design

# Swap in scan flops before sizing, so that the core counts their area
source flow/lib/scan_replace.tcl

# Check the main mode's constraints on the netlist
read_constraints $constraints/$main_mode.sdc
check_constraints $main_mode

# Outline, macros, pins and blockages of the level
source flow/$level/floorplan.tcl

# Taps within 25 um along every row
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid of the level
source flow/$level/pdn.tcl

check_macros
check_supplies 1

write_db $build/2_floorplan.odb
write_settings $build/settings.json
