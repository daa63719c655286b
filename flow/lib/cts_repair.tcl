# Clock tree repair

# Time with the built tree. The port delays then count from the mean arrival,
# at the register whose clock arrives nearest to it when the constraints are
# read; read them after the parasitics, unless the level keeps the old order
# (constraints_before_parasitics), so that the register is chosen on loaded
# clock nets.
set ::clock_tree_built 1
if {[info exists constraints_before_parasitics] && $constraints_before_parasitics} {
  read_constraints $constraints/$main_mode.sdc
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
  read_constraints $constraints/$main_mode.sdc
}
report_corners 4_cts_built

# Repair setup, then hold with the margin left for the top
repair_design
repair_timing -setup -repair_tns 100 -verbose
if {[info exists scan_hold]} {
  source $scan_hold
  repair_scan_hold
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
if {[info exists hold_leftover_cell]} {
  buffer_hold_leftovers $hold_leftover_cell $hold_margin {estimate_parasitics -placement} cts_hold
}

# Legalise and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constraints $main_mode

# Report and write
estimate_parasitics -placement
report_corners 4_cts
report_clock_skew -digits 1 > $build/reports/4_cts_skew.rpt
write_db $build/4_cts.odb
