# Flow checks

# Read a mode's constraints, and stop on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set misses [regexp -all -line -inline {^.*(?:not found|no valid objects|matched no|match nothing).*$} $text]
  if {[llength $misses]} {
    error "$sdc names objects that match nothing:\n[join $misses \n]"
  }
  puts "Check: $sdc read, every name matched"
}

# Stop on an unconstrained endpoint or any other finding of check_setup. A
# mode that merges two modes' clocks on one pin, as the top's flow mode does,
# lists those clocks in shared_clocks; its registers then have both, and
# every other finding still stops it.
proc check_constraints {mode} {
  global shared_clocks
  set checks {}
  if {[info exists shared_clocks] && [dict exists $shared_clocks $mode]} {
    set checks {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}
    set names [lsort [dict get $shared_clocks $mode]]
    foreach clock [all_clocks] {
      lappend found [get_full_name $clock]
    }
    foreach name $names {
      if {$name ni $found} {
        error "mode $mode has no clock $name, which shared_clocks names"
      }
    }
    puts "Check: mode $mode shares the clock pin between [join $names { and }], so registers with both are allowed"
  }
  if {![check_setup -verbose {*}$checks]} {
    error "check_setup found problems in mode $mode: unconstrained endpoints, missing port delays, unclocked registers, loops or clocks"
  }
  puts "Check: mode $mode has no unconstrained endpoint and no other check_setup finding"
}

# Stop on a macro that is unplaced, outside the core, off the grid, overlapping
# or in an orientation that the level does not plan
proc check_macros {} {
  global macro_orientations
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend problems "$name is off the placement grid"
    }
    if {[$inst getOrient] ni $macro_orientations} {
      lappend problems "$name is placed [$inst getOrient], not one of $macro_orientations"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend problems "no macro found"
  }
  if {[llength $problems]} {
    error "macro check failed:\n[join $problems \n]"
  }
  puts "Check: [expr {[llength $boxes] / 2}] macros placed inside the core, on the grid, without overlap, in $macro_orientations"
}

# Stop on a supply pin off its net, or a supply net that does not reach its pins
proc check_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  set problems {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
      }
    }
  }
  if {[llength $problems]} {
    error "supply check failed, [llength $problems] pins:\n[join [lrange $problems 0 20] \n]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {$floorplanning} {
      check_power_grid -net [$net getName] -floorplanning
    } else {
      check_power_grid -net [$net getName]
    }
  }
  puts "Check: $pins supply pins on their nets, grid connected"
}
