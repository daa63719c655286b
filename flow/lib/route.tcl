# Global routing

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/$level/clock.tcl

# The level's own routing settings, read by this stage only
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# Hold buffers that repair may add, in percent of the level's instances,
# unless the level sets its own budget
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

read_corner_views
read_db $build/4_cts.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
# The port delays count from the register whose clock arrives nearest to the
# mean when the constraints are read. Read unloaded, the top's clock nets put
# that register 17.6 ps later than sign-off's choice on the extraction, and
# hold at the request inputs read +4.9 ps where sign-off read -12.7 ps (run
# record Top global routing, "The reference register"). Read them after the
# global route's parasitics, unless the level keeps the old order.
set constraints_first [expr {[info exists constraints_before_parasitics] && $constraints_before_parasitics}]
if {$constraints_first} {
  read_constraints $constraints/$main_mode.sdc
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Capacity held back on each layer, unless the level sets its own by layer
if {![info exists route_layer_adjustments]} {
  set route_layer_adjustments [list $min_routing_layer-$max_routing_layer 0.25]
}
dict for {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Congestion passes, and whether the level lets the global route end with
# overflow for the detailed router to clear, unless the level sets them
if {![info exists route_congestion_iterations]} {
  set route_congestion_iterations 50
}
set congestion_flags {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  set congestion_flags -allow_congestion
}

# Route globally
pin_access

# Give the router a closed layer above the top signal layer, where the level names one
if {[info exists route_cover_layer]} {
  set_routing_layers -signal $min_routing_layer-$route_cover_layer -clock $clock_min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $route_cover_layer 1.0
}
global_route -congestion_iterations $route_congestion_iterations {*}$congestion_flags \
  -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
if {!$constraints_first} {
  read_constraints $constraints/$main_mode.sdc
}
report_corners 5_1_grt_before

# Repair with the global route's parasitics, with the level's margins on
# slew and capacitance where it sets them
set design_margins {}
if {[info exists route_slew_margin]} {
  lappend design_margins -slew_margin $route_slew_margin
}
if {[info exists route_cap_margin]} {
  lappend design_margins -cap_margin $route_cap_margin
}
repair_design {*}$design_margins
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_flags -congestion_report_file $build/reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
# A level may keep the slew repair's buffers through the setup repair, and
# repair slew and capacitance again after the timing repairs
set setup_flags {}
if {[info exists route_keep_design_repair] && $route_keep_design_repair} {
  set setup_flags -skip_buffer_removal
}
repair_timing -setup -repair_tns 100 {*}$setup_flags -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
if {[info exists route_keep_design_repair] && $route_keep_design_repair} {
  repair_design {*}$design_margins -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_flags -congestion_report_file $build/reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners 5_1_grt
write_db $build/5_1_grt.odb
