# Clock tree

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/$level/clock.tcl

read_corner_views
read_db $build/3_place.odb
set_dont_use [get_lib_cells $dont_use_cells]
read_constraints $constraints/$main_mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Take the macros' clock gates off the clock. Left on, the tree builder puts
# them on its macro tree and delays them to the registers' latency, which
# places the gates' own delay on top of it.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} continue
  set macro_pin [$inst findITerm [dict get $macro_clock_pins $master]]
  set gate [[[$macro_pin getNet] getFirstOutput] getInst]
  set gate_pin [$gate findITerm $gate_clock_pin]
  lappend macro_gates $gate_pin $macro_pin
  $gate_pin disconnect
}
puts "Clock: [expr {[llength $macro_gates] / 2}] macro clock gates taken off the tree"

# Build the tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# Measure the registers' mean arrival and each tree buffer's, with the
# macro gates still off
set clock [lindex [all_clocks] 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival [get_full_name $clock] SS]
puts [format "Clock: mean register arrival %.1f ps at SS" $mean]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  lappend taps $output [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
}

# Size up each macro gate for the macro's clock pin, and measure its delay
# from the clock root
set root [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
foreach {gate_pin macro_pin} $macro_gates {
  [$gate_pin getInst] swapMaster $gate_master
  $gate_pin connect $root
}
estimate_parasitics -placement

# Hang each gate on the tree buffer nearest to it whose arrival, with the
# gate's delay added, lands within the window of the registers' mean
foreach {gate_pin macro_pin} $macro_gates {
  set gate [$gate_pin getInst]
  set start [get_property [get_pins [$gate getName]/[[$gate_pin getMTerm] getName]] arrival_max_rise]
  set end [get_property [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]] arrival_max_rise]
  set target [expr {$mean - ($end - $start)}]
  lassign [$gate getLocation] x y
  set best ""
  foreach {output arrival} $taps {
    lassign [[$output getInst] getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set miss [expr {abs($arrival - $target)}]
    set cost [expr {($miss > $macro_clock_window ? 1e9 * $miss : 0) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $output
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  $gate_pin disconnect
  $gate_pin connect [$best getNet]
  puts [format "Clock: %s on %s, arrival %.1f ps for a target of %.1f ps" [$gate getName] \
    [[$best getNet] getName] $best_arrival $target]
}

# Legalise the tree
estimate_parasitics -placement
detailed_placement

# Time with the built tree. The port delays then count from the mean arrival.
set ::clock_tree_built 1
read_constraints $constraints/$main_mode.sdc
estimate_parasitics -placement
report_corners 4_cts_built

# Repair setup, then hold with the margin left for the top
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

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
