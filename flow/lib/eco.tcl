# Routed ECO

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/fill.tcl
source flow/$level/clock.tcl

# Hold buffers that repair may add, in percent of the level's instances,
# unless the level sets its own budget
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

read_corner_views
read_db $build/5_2_route.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
read_constraints $constraints/$main_mode.sdc

# Read the routed level's extraction into each corner
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
if {[info exists route_cover_layer]} {
  set_routing_layers -signal $min_routing_layer-$route_cover_layer -clock $clock_min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $route_cover_layer 1.0
}
report_corners 5_3_eco_before

# A master's footprint: its size, every pin shape and every obstruction.
# Flavours of one cell share it, so a swap between them keeps the wires.
proc master_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}
set footprints {}
proc footprint_of {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    dict set footprints $name [master_footprint $master]
  }
  return [dict get $footprints $name]
}

# Record where each cell stands
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [list {*}[$inst getLocation] [footprint_of [$inst getMaster]]]
}

# The level's file defines eco_swaps, changes that keep every footprint,
# and eco_changes, those that need placement and routing. The swaps go ahead
# of the incremental route's marks, because the global router takes the
# wires off every net of a cell whose master changes while it marks, and no
# detailed route follows for them: the partition's first swap of 283 cells
# inside the marks left 654 nets without wires.
source flow/$level/eco.tcl
if {[llength [info procs eco_swaps]]} {
  eco_swaps
}
remove_fillers
global_route -start_incremental
if {[llength [info procs eco_changes]]} {
  eco_changes
}
detailed_placement
fill_rows

# Take the wires off every net of a new or moved cell, or of one whose new
# master has another footprint, so that the router routes them afresh
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [footprint_of [$inst getMaster]]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
# Let the incremental route finish with some congestion, which the detailed
# router clears: on the partition 926 nets by the crowded pin edge stopped it
# with GRT-0116
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_3_eco_congestion.rpt

# Route the touched nets and check
if {[dict size $touched]} {
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}
check_placement -verbose
check_supplies

# Stop on any signal net of two or more pins that has no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "ECO: [llength $unrouted] signal nets without wires, such as [lrange $unrouted 0 4]"
}
puts "Check: every signal net of two or more pins has a wire"
write_db $build/5_3_eco.odb
