# Constraints of one mode on the placed database

source flow/lib/views.tcl
source flow/lib/checks.tcl
set mode $::env(MODE)

foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $build/3_place.odb
read_constraints $constraints/$mode.sdc
check_constraints $mode

# Report the mode's slack with placement parasitics
source $platform/setRC.tcl
estimate_parasitics -placement
set main_mode $mode
set stage 3_place_$mode
source flow/lib/report_timing.tcl
