# Flat SDC of one mode

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
set mode $::env(MODE)
set output $::env(SDC_OUT)

# Load the corners that the final stage times, so that every port budget
# takes the reference register that the final stage takes
read_corner_views
read_db $build/6_final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $output
puts "Handoff SDC: $constraints/$mode.sdc written flat to $output"
