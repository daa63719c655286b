# Settings record

package require json::write

# Trace each scan chain from its scan input port; zero lengths before stitching.
# A level whose chains do not start at port 0 lists its ports in scan_ports.
proc scan_chains {} {
  global scan_in scan_chains scan_cell scan_ports
  set block [ord::get_db_block]
  set family [regsub {x[0-9p]+_.*$} $scan_cell "*"]
  if {[info exists scan_ports]} {
    set ports $scan_ports
  } else {
    set ports {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      lappend ports $chain
    }
  }
  set lengths {}
  foreach chain $ports {
    set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL"} {

      # Find the next scan input on the net, or behind buffers that repair put on it
      set next "NULL"
      set queue [list $net]
      while {$next eq "NULL" && [llength $queue]} {
        set search [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$search getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match $family $master]} {
            set next [[$inst findITerm QN] getNet]
            incr length
            break
          }
          if {[regexp {^(BUF|HB)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
          }
        }
      }
      set net $next
      if {$length > 100000} {
        error "scan chain $chain loops"
      }
    }
    lappend lengths $length
  }
  return $lengths
}

# Write the floorplan and scan settings that the floorplan check reads
proc write_settings {path} {
  global design min_routing_layer max_routing_layer scan_chains scan_chain_limit scan_cell
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set um [list apply {{dbu value} {format %.3f [expr {$value / double($dbu)}]}} $dbu]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Area of cells, taps and macros over the core
  set area 0
  set flops 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match [regsub {x[0-9p]+_.*$} $scan_cell "*"] [$master getName]]} {
      incr flops
    }
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend macros [json::write object name [json::write string [$inst getName]] \
        master [json::write string [$master getName]] orientation [json::write string [$inst getOrient]] \
        x [{*}$um [$box xMin]] y [{*}$um [$box yMin]] width [{*}$um [$box getDX]] height [{*}$um [$box getDY]]]
    }
  }
  set utilization [format %.2f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

  # Signal pins by side and layer, supply pins by layer
  set sides {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr supply_layers "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
          west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr sides "$side [[$box getTechLayer] getName]"
      }
    }
  }
  set pins {}
  foreach key [lsort [dict keys $sides]] {
    lappend pins [json::write object side [json::write string [lindex $key 0]] \
      layer [json::write string [lindex $key 1]] count [dict get $sides $key]]
  }

  set supply_pins {}
  foreach key [lsort [dict keys $supply_layers]] {
    lappend supply_pins [json::write object net [json::write string [lindex $key 0]] \
      layer [json::write string [lindex $key 1]] shapes [dict get $supply_layers $key]]
  }

  # Routing blockages on each layer
  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend blockages [json::write object layer [json::write string [[$box getTechLayer] getName]] \
      x1 [{*}$um [$box xMin]] y1 [{*}$um [$box yMin]] x2 [{*}$um [$box xMax]] y2 [{*}$um [$box yMax]]]
  }

  set lengths [scan_chains]
  set stitched [expr {[tcl::mathop::+ {*}$lengths] > 0}]
  if {!$stitched} {
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      lappend lengths [expr {($flops + $scan_chains - 1 - $chain) / $scan_chains}]
    }
  }

  set channel [open $path w]
  puts $channel [json::write object \
    design [json::write string $design] \
    die [json::write array [{*}$um [$die xMin]] [{*}$um [$die yMin]] [{*}$um [$die xMax]] [{*}$um [$die yMax]]] \
    core [json::write array [{*}$um [$core xMin]] [{*}$um [$core yMin]] [{*}$um [$core xMax]] [{*}$um [$core yMax]]] \
    utilization_pct $utilization \
    macros [json::write array {*}$macros] \
    pins [json::write array {*}$pins] \
    supply_pins [json::write array {*}$supply_pins] \
    routing_blockages [json::write array {*}$blockages] \
    routing_layers [json::write object signal_min [json::write string $min_routing_layer] \
      signal_max [json::write string $max_routing_layer]] \
    scan [json::write object flops $flops chains $scan_chains limit $scan_chain_limit \
      stitched [expr {$stitched ? "true" : "false"}] lengths [json::write array {*}$lengths]]]
  close $channel
  puts "Settings: $path"
}
