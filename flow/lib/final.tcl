# Final database

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/$level/clock.tcl

read_corner_views
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
set constraints_first [expr {[info exists constraints_before_parasitics] && $constraints_before_parasitics}]
if {$constraints_first} {
  read_constraints $constraints/$main_mode.sdc
}

# Check the layout
check_placement -verbose
check_macros
check_supplies
if {$constraints_first} {
  check_constraints $main_mode
}

# Write the database and the DEF before extraction, which drops the
# router's patches from the database
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract once, and read the result into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}

# The constraints after the extraction, so that the port delays' reference
# register is chosen on it, as sign-off chooses it
if {!$constraints_first} {
  read_constraints $constraints/$main_mode.sdc
  check_constraints $main_mode
}

# Report
report_corners 6_final
report_clock_skew -digits 1 > $build/reports/6_final_skew.rpt
report_design_area
