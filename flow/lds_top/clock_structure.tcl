# Top clock structure

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_trunk_buffer]

# Place a tree buffer at x, y in um on a net and return its output net
proc trunk_buffer {name x y net {master ""}} {
  global block dbu buffer_master
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Run a wire from x0, y0 to a buffer named last at x1, y1, with repeaters at
# least every step um on the way; return the net that the last one drives.
# The wire runs along x first, or along y first where the level says so,
# which keeps its repeaters in the spine or in the clock channel.
proc trunk_run {prefix x0 y0 x1 y1 net last {first x}} {
  global clock_trunk_step
  set along_x [expr {abs($x1 - $x0)}]
  set along_y [expr {abs($y1 - $y0)}]
  set length [expr {$along_x + $along_y}]
  set count [expr {max(1, int(ceil($length / $clock_trunk_step)))}]
  for {set index 1} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$first eq "x"} {
      set x [expr {$x0 + ($x1 - $x0) * min(1.0, $distance / max($along_x, 1e-3))}]
      set y [expr {$y0 + ($y1 - $y0) * max(0.0, ($distance - $along_x) / max($along_y, 1e-3))}]
    } else {
      set y [expr {$y0 + ($y1 - $y0) * min(1.0, $distance / max($along_y, 1e-3))}]
      set x [expr {$x0 + ($x1 - $x0) * max(0.0, ($distance - $along_y) / max($along_x, 1e-3))}]
    }
    set net [trunk_buffer ${prefix}_$index $x $y $net]
  }
  return [trunk_buffer $last $x1 $y1 $net]
}

# Return the clock gate output nets below a net, through gates of gates
proc gated_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found [$output getName]
        lappend queue $output
      }
    }
  }
  return $found
}

# Find the core clock's port, the spine between the partition rows and the
# columns of the partitions' clock pins
set clock_name [get_full_name [lindex [all_clocks] 0]]
set root_port [$block findBTerm $clock_name]
set root_net [$root_port getNet]
set port_box [$root_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set spine_low 0.0
set spine_high 1e9
set columns {}
foreach {gate_pin macro_pin insertion} $macro_gates {
  set box [[$macro_pin getInst] getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [$macro_pin getAvgXY] - pin_x pin_y
  if {$pin_y / double($dbu) < $middle} {
    set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
  }
  dict set columns [format %.3f [expr {$pin_x / double($dbu)}]] 1
}
set columns [lsort -real [dict keys $columns]]
set spine_y [expr {($spine_low + $spine_high) / 2.0}]
puts [format "Clock: port at %.1f um, spine %.1f to %.1f um, partition columns at %s um" \
  $port_x $spine_low $spine_high $columns]

# Sort the registers and clock gates on the root into the die's west third
# and east third, and the middle third's into those in the spine and those
# by the south edge, below the clock channel
set die [$block getDieArea]
set third [expr {[$die dx] / 3.0 / $dbu}]
set sinks {west {} middle {} south {} east {}}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the clock root is no register or clock gate"
  }
  lassign [$iterm getAvgXY] - x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x < $third} {
    set part west
  } elseif {$x > 2 * $third} {
    set part east
  } else {
    set part [expr {$y < $spine_low ? "south" : "middle"}]
  }
  dict lappend sinks $part $iterm
}

# Return the centroid of pins in um
proc centroid {iterms} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
}

# Trunk from the port up the clock channel to the spine's centre
set port_net [trunk_buffer clkbuf_trunk_port $port_x [expr {$port_y + 1.0}] $root_net]
set centre_net [trunk_run clkbuf_trunk_channel $port_x [expr {$port_y + 1.0}] $port_x $spine_y $port_net \
  clkbuf_trunk_centre y]

# Partition branch: a balanced tree along the spine's centre line to one
# buffer at each column, which later drives the partition clock drivers
# north and south of it. Its inner buffers drive 130 to 260 um of wire, so
# they are stronger than the trunk's.
set branch_master [[ord::get_db] findMaster $clock_branch_buffer]
proc partition_branch {xs net level} {
  global spine_y branch_master
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  if {[llength $xs] == 1} {
    return [list [trunk_buffer clkbuf_partition_column_[format %.0f $x] $x $spine_y $net]]
  }
  set net [trunk_buffer clkbuf_partition_${level}_[format %.0f $x] $x $spine_y $net $branch_master]
  set half [expr {[llength $xs] / 2}]
  return [concat [partition_branch [lrange $xs 0 [expr {$half - 1}]] $net [expr {$level + 1}]] \
    [partition_branch [lrange $xs $half end] $net [expr {$level + 1}]]]
}
partition_branch $columns $centre_net 0

# Register branch: its own buffer at the centre, where the registers' delay
# is inserted later, then a run to a tap at each part's registers and clock
# gates. The later tiers' delays make up for the shorter runs.
set register_net [trunk_buffer clkbuf_register_root $port_x $spine_y $centre_net]
set tap_nets {}
dict for {part iterms} $sinks {
  if {![llength $iterms]} continue
  lassign [centroid $iterms] tap_x tap_y
  dict set tap_nets $part [trunk_run clkbuf_register_$part $port_x $spine_y $tap_x $tap_y $register_net \
    clkbuf_tap_$part [expr {$part eq "south" ? "y" : "x"}]]
}

# Move each register and clock gate to its tap
dict for {part iterms} $sinks {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [dict get $tap_nets $part]
  }
  puts [format "Clock: %d registers and clock gates on the %s tap" [llength $iterms] $part]
}

# Sort each tap's sinks into tiers, which the builder then gives trees of
# their own: the registers on the tap, the clock gates of small groups and
# those of large groups. A large group's tree below its gate is a level or
# two deeper, so its gate must be clocked earlier.
set tier_nets {}
dict for {part tap_net} $tap_nets {
  set tiers {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict lappend tiers registers $iterm
      continue
    }
    set loads 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    dict lappend tiers [expr {$loads > $clock_tier_group ? "large" : "small"}] $iterm
  }
  dict for {tier iterms} $tiers {
    set name clkbuf_tier_${part}_$tier
    set net [trunk_buffer $name {*}[centroid $iterms] $tap_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    dict set tier_nets $name $net
    puts [format "Clock: %s tap, %d %s on the %s tier" $part [llength $iterms] \
      [expr {$tier eq "registers" ? "registers" : "clock gates"}] $tier]
  }
}

# Build the trees below the tiers and every clock gate, and the other
# clocks' trees whole. A gated net left out of the list gets no tree.
set clock_nets {}
dict for {name net} $tier_nets {
  lappend clock_nets [$net getName] {*}[gated_nets $net]
}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  if {$port eq "NULL" || $port eq $root_port} continue
  lappend clock_nets [[$port getNet] getName] {*}[gated_nets [$port getNet]]
}
puts "Clock: builder runs on [llength $clock_nets] nets below the tiers and on the other clocks"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets {*}$clock_tree_options -clk_nets [join $clock_nets]

detailed_placement

# Give each group of a leaf's registers that lies further from the leaf's
# driver than the wire limit a buffer of its own, midway to the group. The
# builder gives a small gate's registers no leaf buffer, and the register
# file's read data, split between the spine and the south edge, saw 135 ps
# of clock slew at SS on one net. A buffer at the group itself left its
# registers up to 100 ps late, behind the whole wire. The builder's own
# repair of long clock wires also repeated the trunk unevenly. Where the
# leaf driver is a buffer, the new buffer takes the driver's input, so that
# it adds no stage; behind a clock gate it must follow the gate.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set leaf_nets [[$inst findITerm CLK] getNet] 1
  }
}
set split 0
foreach net [dict keys $leaf_nets] {
  if {[$net getFirstOutput] eq "NULL"} continue
  lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_wire_limit * $dbu} continue
    set home ""
    foreach {seed members} $groups {
      lassign $seed seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_wire_limit * $dbu / 2} {
        set home $seed
        break
      }
    }
    if {$home eq ""} {
      set home [list $x $y]
    }
    dict lappend groups $home $iterm
  }
  foreach {seed members} $groups {
    incr split
    lassign [centroid $members] x y
    set x [expr {($x + $driver_x / double($dbu)) / 2}]
    set y [expr {($y + $driver_y / double($dbu)) / 2}]
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set output [trunk_buffer clkbuf_split_$split $x $y [[$driver findITerm A] getNet]]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      continue
    }
    set pins [lmap iterm $members {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_split_$split -net_name clknet_split_$split
  }
}
puts "Clock: $split buffers for registers far from their leaf driver"

# Return the first instance above a clock pin, through buffers and clock
# gates, whose name matches a pattern
proc first_above {iterm pattern} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Return the registers' arrivals at SS by the instance above them whose name
# matches a pattern
proc arrivals_below {pattern} {
  global clock_name
  estimate_parasitics -placement
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name] {
    if {![dict exists $corners SS]} continue
    set inst [first_above [sta::sta_to_db_pin $pin] $pattern]
    if {$inst ne ""} {
      dict lappend found [$inst getName] [sta::time_sta_ui [dict get $corners SS]]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay each tier with buffers ahead of its own buffer, so that its
# registers' mean lands on the latest tier's
set_propagated_clock [all_clocks]
set tier_means {}
dict for {name times} [arrivals_below clkbuf_tier_*] {
  dict set tier_means $name [mean $times]
}
set latest [tcl::mathfunc::max {*}[dict values $tier_means]]
dict for {name tier_mean} $tier_means {
  set count [expr {int(round(($latest - $tier_mean) / $clock_balance_step))}]
  set tier [$block findInst $name]
  set input [$tier findITerm A]
  set net [$input getNet]
  lassign [$tier getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    set net [trunk_buffer ${name}_delay_$index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
  }
  $input disconnect
  $input connect $net
  puts [format "Clock: %s at %.1f ps, %d delay buffers for the latest tier's %.1f ps" $name $tier_mean $count $latest]
}

# Delay the registers behind the partitions' branch, one buffer at a time,
# until each column buffer with its partition driver reaches the partition
# pins ahead of the registers' mean by the partition's insertion at SS. The
# partition chains then make up the rest in small steps.
proc register_delay {} {
  global block clock_name macro_gates port_x spine_y dbu clock_partition_driver_ps
  set root [$block findInst clkbuf_register_root]
  set count 0
  while 1 {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock_name SS]
    set need -1e9
    foreach {gate_pin macro_pin insertion} $macro_gates {
      lassign [$macro_pin getAvgXY] - x
      set column [$block findInst clkbuf_partition_column_[format %.0f [expr {$x / double($dbu)}]]]
      set arrival [get_property [get_pins [$column getName]/Y] arrival_max_rise]
      set need [expr {max($need, $arrival + $clock_partition_driver_ps + $insertion - $mean)}]
    }
    if {$need <= 0} break
    incr count
    set input [$root findITerm A]
    set net [trunk_buffer clkbuf_register_delay_$count $port_x $spine_y [$input getNet]]
    $input disconnect
    $input connect $net
  }
  puts [format "Clock: %d delay buffers before the registers' branch, registers' mean %.1f ps at SS" $count $mean]
}
