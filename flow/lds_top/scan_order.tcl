# Scan chains in clock tree order

set block [ord::get_db_block]
set scan_family [regsub {x[0-9p]+_.*$} $scan_cell "*"]

# Follow a chain from its scan input port: return the net that feeds its first
# scan input, its registers in order and the buffer that drives its output port
proc trace_chain {port} {
  global block scan_in scan_out scan_family
  set net [[$block findBTerm "$scan_in\[$port\]"] getNet]
  set head ""
  set flops {}
  set tail ""
  while {$net ne "NULL"} {
    set next "NULL"
    set queue [list $net]
    while {$next eq "NULL" && [llength $queue]} {
      set search [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$search getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match $scan_family $master]} {
          if {$head eq ""} {
            set head $search
          }
          lappend flops $inst
          set next [[$inst findITerm QN] getNet]
          break
        }
        if {[string match scan_out_buffer_* [$inst getName]]} {
          set tail $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  if {$tail eq "" || $head eq ""} {
    error "scan chain $port has no scan input net or no output buffer"
  }
  return [list $head $flops $tail]
}

# Return the clock leaf of a register: the instance that drives its clock pin
proc clock_leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# Count the hops between two clock leaves and the length of all hops in um
proc hop_figures {chains} {
  set between 0
  set length 0
  foreach flops $chains {
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set from [lindex $flops [expr {$index - 1}]]
      set to [lindex $flops $index]
      if {[clock_leaf $from] ne [clock_leaf $to]} {
        incr between
      }
      lassign [$from getLocation] x0 y0
      lassign [$to getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return [list $between [ord::dbu_to_microns $length]]
}

# Walk the clock tree depth first from a net and append its registers to
# order. Each leaf's registers go nearest first from the last one taken,
# and of a net's branches the nearest to the last register goes first.
proc walk_tree {net} {
  global order position scan_family
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $scan_family $master]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|ICG)} $master] && [$inst getFirstOutput] ne "NULL"
      && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend branches $inst
    }
  }
  foreach kind {flops branches} {
    set left [set $kind]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      if {$kind eq "flops"} {
        lappend order $inst
        set position [$inst getLocation]
      } else {
        walk_tree [[$inst getFirstOutput] getNet]
      }
    }
  }
}

# Read the core clock's chains as placement stitched them
lassign [dict get $scan_groups [get_full_name $clock]] first last
set chains {}
set members {}
for {set port $first} {$port <= $last} {incr port} {
  lassign [trace_chain $port] head flops tail
  dict set chains $port [list $head $flops $tail]
  foreach inst $flops {
    dict set members [$inst getName] $port
  }
}
set before [hop_figures [lmap {port chain} $chains {lindex $chain 1}]]

# Order the chains' registers along the tree, from the clock port
set order {}
set root [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
set position [[lindex [[$block findBTerm [get_full_name [get_property $clock sources]]] getBPins] 0] getBBox]
set position [list [$position xMin] [$position yMin]]
walk_tree $root
set ordered {}
foreach inst $order {
  if {[dict exists $members [$inst getName]]} {
    lappend ordered $inst
  }
}
set order $ordered
if {[llength $order] != [dict size $members]} {
  error "the clock tree reaches [llength $order] of the [dict size $members] registers on the $first to $last chains"
}

# Take the scan inputs and output buffers off their chains
set old_nets {}
dict for {port chain} $chains {
  foreach inst [lindex $chain 1] {
    set si [$inst findITerm SI]
    dict set old_nets [[$si getNet] getName] 1
    $si disconnect
  }
  set input [[lindex $chain 2] findITerm A]
  dict set old_nets [[$input getNet] getName] 1
  $input disconnect
}

# Cut the order into the chains at their old lengths, keeping a
# synchroniser's first stage off the end of each chain
set start 0
set new_chains {}
dict for {port chain} $chains {
  lassign $chain head flops tail
  set count [llength $flops]
  set part [lrange $order $start [expr {$start + $count - 1}]]
  incr start $count
  if {[llength $part] > 1 && [string match $scan_avoid_last [[lindex $part end] getName]]} {
    set part [concat [lrange $part 0 end-2] [lindex $part end] [lindex $part end-1]]
  }
  set net $head
  foreach inst $part {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$tail findITerm A] connect $net
  $tail setLocation {*}[[lindex $part end] getLocation]
  lappend new_chains $part
}

# Remove the buffers that drove only scan inputs, back to a net that
# still has loads
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    odb::dbNet_destroy [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    incr removed
  }
}
set after [hop_figures $new_chains]
puts [format "Scan: hops between clock leaves %d before, %d after; hop length %.0f um before, %.0f um after" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
puts "Scan: $removed buffers that drove only scan inputs removed"

# Check that every chain traces from its port at its recorded length
dict for {port chain} $chains {
  set length [llength [lindex [trace_chain $port] 1]]
  if {$length != [llength [lindex $chain 1]]} {
    error "scan chain $port traces $length registers after ordering, not [llength [lindex $chain 1]]"
  }
}
