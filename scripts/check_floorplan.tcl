# Floorplan and scan check

# Usage: openroad -no_init -exit scripts/check_floorplan.tcl
# with LEVEL, FLOORPLAN_ODB (the floorplan stage) and PLACED_ODB (the placed
# design) in the environment. Every target below is the specification's.

set level $env(LEVEL)
set floorplan_odb $env(FLOORPLAN_ODB)
set placed_odb $env(PLACED_ODB)
set failures 0

proc check {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Read the flow's settings for the level
source flow/$level/setup.tcl
check [expr {$max_routing_layer eq [dict get {lds_partition M6 lds_top M7} $level]}] \
  "flow routes signals up to $max_routing_layer"

# Measure the start utilization on the floorplan database
puts "Reading $floorplan_odb"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]
set start_core [$start_block getCoreArea]
set area 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$start_core dx] * double([$start_core dy]))}]
if {$level eq "lds_partition"} {
  check [expr {abs($utilization - 46.0) <= 1.0}] [format "start utilization %.1f%% (46%% planned)" $utilization]
} else {
  puts [format "INFO  start utilization %.1f%%" $utilization]
}

# Read the placed design
puts "Reading $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Collect macros and placed standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Name the edge that a pin box lies on
proc pin_side {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Check every signal pin against a side and layers
proc check_pins {pattern side layers} {
  global block die
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend wrong "[$bterm getName] unplaced"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {[pin_side $box] ne $side || $layer ni $layers} {
        lappend wrong "[$bterm getName] [pin_side $box] $layer"
      }
    }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins $pattern on the $side edge on [join $layers /]: [llength $wrong] wrong [lrange $wrong 0 4]"
  return $count
}

# Follow a net through repair buffers to the scan inputs it drives
proc scan_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# Trace the clock source port of a flop through gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} { return none }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return loop
}

# Trace every scan chain from its scan input port
proc check_chains {first last limit avoid} {
  global block
  set chained 0
  for {set chain $first} {$chain <= $last} {incr chain} {
    set bterm [$block findBTerm "test_scan_in\[$chain\]"]
    set length 0
    set domains {}
    set tail ""
    set loads [scan_loads [$bterm getNet]]
    while {[llength $loads] == 1} {
      set flop [lindex $loads 0]
      incr length
      dict incr domains [clock_port $flop]
      set tail [$flop getName]
      set loads [scan_loads [[$flop findITerm QN] getNet]]
      if {$length > 100000} break
    }
    set ends_at_port 0
    if {$tail ne ""} {
      set net [[[$block findInst $tail] findITerm QN] getNet]
      set queue [list $net]
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach port [$net getBTerms] {
          if {[$port getName] eq "test_scan_out\[$chain\]"} { set ends_at_port 1 }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
    }
    check [expr {$length > 0 && $length <= $limit && [llength $loads] == 0 && $ends_at_port}] \
      "chain $chain: $length flops (at most $limit), ends at test_scan_out\[$chain\]: $ends_at_port"
    check [expr {[dict size $domains] == 1}] "chain $chain: one clock domain ([dict keys $domains])"
    if {$avoid ne ""} {
      check [expr {![string match $avoid $tail]}] "chain $chain: does not end on a synchroniser's first stage ($tail)"
    }
    incr chained $length
  }
  return $chained
}

# Count scan and plain flops
proc count_flops {} {
  global cells
  set scan 0
  set plain 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan }
    if {[regexp {^DFF} $master]} { incr plain }
  }
  return [list $scan $plain]
}

# Check that no row and no standard cell lies within a keep-out of a macro
proc check_keepouts {keepout} {
  global block macros cells
  set grow [expr {int($keepout * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set rows 0
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $grow}]
    set y1 [expr {[$box yMin] - $grow}]
    set x2 [expr {[$box xMax] + $grow}]
    set y2 [expr {[$box yMax] + $grow}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} { incr rows }
    }
    foreach cell $cells {
      set cbox [$cell getBBox]
      if {[$cbox xMin] < $x2 && [$cbox xMax] > $x1 && [$cbox yMin] < $y2 && [$cbox yMax] > $y1} { incr intruders }
    }
  }
  check [expr {$rows == 0 && $intruders == 0}] \
    "keep-out of $keepout um around every macro: $rows rows and $intruders cells inside"
}

if {$level eq "lds_partition"} {

  # Check the SRAM row along the north edge
  check [expr {[llength $macros] == 8}] "[llength $macros] SRAMs placed (8 planned)"
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set tops {}
  foreach macro $sorted {
    lappend tops [[$macro getBBox] yMax]
  }
  check [expr {[llength [lsort -unique $tops]] == 1}] "SRAMs in one row"
  check [expr {[um [expr {[$core yMax] - [lindex $tops 0]}]] < 0.27}] \
    [format "SRAM row flush with the north core edge (gap %.3f um)" [um [expr {[$core yMax] - [lindex $tops 0]}]]]

  # Check each bank's pair faces its pins into an 8 um channel
  for {set bank 0} {$bank < 4} {incr bank} {
    set west [lindex $sorted [expr {2 * $bank}]]
    set east [lindex $sorted [expr {2 * $bank + 1}]]
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
      "bank $bank: west SRAM MY and east SRAM R0 ([$west getOrient], [$east getOrient])"
    check [expr {abs($gap - 8.0) <= 0.5}] [format "bank %d: pin channel %.2f um (8 planned)" $bank $gap]
  }
  check_keepouts 1.0

  # Check pins face the spine
  check_pins * south {M3 M5}

  # Check the reserved M6 bands
  set band_height 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      incr band_height [$box getDY]
    }
  }
  set share [expr {double($band_height) / [$die dy]}]
  check [expr {$share >= 0.32}] [format "reserved M6 bands cover %.1f%% of the height (a third planned)" [expr {100 * $share}]]

  # Check the layers of the grid's straps and rails, and of the supply pins
  set grid_layers {}
  set supply_pin_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
          dict set grid_layers [[$box getTechLayer] getName] 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set grid_layers [lsort [dict keys $grid_layers]]
  set supply_pin_layers [lsort [dict keys $supply_pin_layers]]
  check [expr {$grid_layers eq {M1 M2 M5 M6}}] "power grid on $grid_layers (M1 M2 M5 M6 planned)"
  check [expr {$supply_pin_layers eq {M6}}] "supply pins on $supply_pin_layers (M6 planned)"

  # Check scan
  lassign [count_flops] scan plain
  check [expr {$plain == 0}] "$plain flops left without scan"
  set chained [check_chains 0 3 1000 ""]
  check [expr {$chained == $scan}] "$chained of $scan scan flops on the 4 chains"

} else {

  # Check the partition rows and orientations
  set north {}
  set south {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst "u_partition_$index"]
    if {$inst eq "NULL"} {
      check 0 "u_partition_$index placed"
      continue
    }
    if {$index < 4} {
      lappend north $inst
      check [expr {[$inst getOrient] eq "R0"}] "u_partition_$index R0 in the north row ([$inst getOrient])"
    } else {
      lappend south $inst
      check [expr {[$inst getOrient] eq "MX"}] "u_partition_$index MX in the south row ([$inst getOrient])"
    }
  }
  foreach row [list $north $south] name {north south} {
    set ys [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
    check [expr {[llength $ys] == 1}] "$name partitions aligned"
    for {set index 1} {$index < [llength $row]} {incr index} {
      set gap [um [expr {[[[lindex $row $index] getBBox] xMin] - [[[lindex $row [expr {$index - 1}]] getBBox] xMax]}]]
      check [expr {$gap > 0 && $gap <= 10.0}] [format "$name channel %d: %.2f um (at most 10)" $index $gap]
    }
  }
  set north_edge [um [expr {[$die yMax] - [[[lindex $north 0] getBBox] yMax]}]]
  set south_edge [um [expr {[[[lindex $south 0] getBBox] yMin] - [$die yMin]}]]
  check [expr {$north_edge <= 10.0 && $south_edge <= 10.0}] [format "partitions to the die edge: %.2f and %.2f um (at most 10)" $north_edge $south_edge]
  set spine [um [expr {[[[lindex $north 0] getBBox] yMin] - [[[lindex $south 0] getBBox] yMax]}]]
  puts [format "INFO  spine %.2f um" $spine]

  # Check pins by interface
  check_pins near_* west {M3 M5 M7 M4 M6}
  check_pins far_* east {M3 M5 M7 M4 M6}
  check_pins reg_* south {M3 M5 M7}
  check_pins test_* south {M3 M5 M7}
  check_pins clk south {M3 M5 M7}
  check_pins rst_n south {M3 M5 M7}

  # Check the top's own chains: 15 on clk, one on reg_clk
  lassign [count_flops] scan plain
  check [expr {$plain == 0}] "$plain flops left without scan"
  set chained [check_chains 32 47 1000 "*first_stage*"]
  check [expr {$chained == $scan}] "$chained of $scan scan flops on the top's 16 chains"
  set reg_chain [lindex [scan_loads [[$block findBTerm "test_scan_in\[47\]"] getNet]] 0]
  check [expr {$reg_chain ne "" && [clock_port $reg_chain] eq "reg_clk"}] "chain 47 is on reg_clk"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
