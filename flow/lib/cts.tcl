# Clock tree
#
# Every net made here is named apart from every instance (clknet_ before the
# instance's name), since a Verilog netlist may not give a net and an
# instance one name: the top's netlist after the tree had 288 such pairs,
# which the scan shift simulation's Verilator refused.

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/$level/clock.tcl

# Hold buffers that repair may add, in percent of the level's instances,
# unless the level sets its own budget
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

read_corner_views
read_db $build/3_place.odb
set_dont_use [get_lib_cells $dont_use_cells]
read_constraints $constraints/$main_mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Take the macros' clock gates off the clock. Left on, the tree builder puts
# them on its macro tree and delays them to the registers' latency, which
# places the gates' own delay on top of it. A macro straight on the clock
# root gets a driver of its own beside its pin, which is then hung the same way.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set macro_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} continue
  set macro_pin [$inst findITerm [dict get $macro_clock_pins $master]]
  set driver [[$macro_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    set name macro_clock_[$inst getName]
    set gate [odb::dbInst_create $block $gate_master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    $macro_pin disconnect
    $macro_pin connect $net
    [$gate getFirstOutput] connect $net
    lassign [$macro_pin getAvgXY] - x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  } else {
    set gate [$driver getInst]
  }
  set gate_pin [$gate findITerm $gate_clock_pin]
  set insertion 0.0
  if {[info exists macro_insertion] && [dict exists $macro_insertion $master]} {
    set insertion [dict get $macro_insertion $master SS]
  }
  lappend macro_gates $gate_pin $macro_pin $insertion
  if {[$gate_pin getNet] ne "NULL"} {
    $gate_pin disconnect
  }
}
puts "Clock: [expr {[llength $macro_gates] / 3}] macro clock gates taken off the tree"

# Build the tree, with the level's own builder options. A level with a
# structure of its own places its trunk and taps and runs the builder below them.
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
repair_clock_inverters
if {[info exists clock_structure]} {
  source $clock_structure
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets {*}$clock_tree_options
}

# Where the level balances its leaves, legalise the builder's buffers before
# measuring the tree, since legalising them later moved the top's mean
# register arrival by about 30 ps
if {[info exists clock_balance_window]} {
  detailed_placement
}

# Return each leaf driver's registers' arrivals at SS, as {leaf {times}}, and
# keep each leaf's register clock pins in leaf_sinks. A leaf can also drive
# other tree buffers: the clock net repair puts repeaters on long tree wires
# that drive both registers and the next level's buffers.
proc leaf_groups {clock} {
  global leaf_sinks
  set block [ord::get_db_block]
  set groups {}
  set leaf_sinks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {![dict exists $corners SS]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [[$driver getInst] getName]
    dict lappend groups $leaf [sta::time_sta_ui [dict get $corners SS]]
    dict lappend leaf_sinks $leaf $iterm
  }
  return $groups
}

# Return the instances that drive a leaf's clock, from the leaf up to the root
proc leaf_path {leaf} {
  set block [ord::get_db_block]
  set path {}
  set inst [$block findInst $leaf]
  while {$inst ne "NULL"} {
    lappend path $inst
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  return $path
}

# Delay from a buffer's input to its output at SS
proc stage_delay {inst} {
  set name [$inst getName]
  set in [get_property [get_pins $name/A] arrival_max_rise]
  set out [get_property [get_pins $name/Y] arrival_max_rise]
  return [expr {$out - $in}]
}

# Move each leaf's registers toward the median arrival: take out the
# builder's delay buffers above late leaves, and put buffers before early ones
proc balance_round {clock window step delay_cell} {
  set block [ord::get_db_block]
  set groups [leaf_groups $clock]
  set all {}
  dict for {leaf times} $groups { lappend all {*}$times }
  set all [lsort -real $all]
  set target [lindex $all [expr {[llength $all] / 2}]]
  puts [format "Balance: %d registers, target %.1f ps, %.1f to %.1f ps" [llength $all] $target [lindex $all 0] [lindex $all end]]

  # Take out a delay buffer whose registers stay within the window of the
  # median without it; early leaves below it are delayed next
  set paths {}
  set below {}
  dict for {leaf times} $groups {
    set path [leaf_path $leaf]
    dict set paths $leaf $path
    foreach inst $path {
      if {[string match delaybuf* [$inst getName]]} {
        dict lappend below [$inst getName] $leaf
      }
    }
  }
  set shift {}
  set removed 0
  foreach name [lsort -dictionary [dict keys $below]] {
    set inst [$block findInst $name]
    set delay [stage_delay $inst]
    set low 1e9
    set sum 0.0
    set count 0
    foreach leaf [dict get $below $name] {
      set moved [expr {[dict exists $shift $leaf] ? [dict get $shift $leaf] : 0.0}]
      foreach time [dict get $groups $leaf] {
        set low [expr {min($low, $time - $moved)}]
        set sum [expr {$sum + $time - $moved}]
        incr count
      }
    }
    set mean [expr {$sum / $count}]
    if {$mean - $delay < $target - $window / 2.0} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach leaf [dict get $below $name] {
      dict set shift $leaf [expr {([dict exists $shift $leaf] ? [dict get $shift $leaf] : 0.0) + $delay}]
    }
    incr removed
  }

  # Delay early leaves: a chain of buffers after the leaf, beside its
  # registers, takes over the leaf's registers only, so that any tree buffer
  # that the leaf also drives keeps its arrival. A chain before the leaf
  # delayed such a repeater's later branches too: on the top, four leaves
  # 110 um beyond one rose from about 550 to 628 ps at SS.
  set added 0
  global balance_serial leaf_sinks
  dict for {leaf times} $groups {
    set moved [expr {[dict exists $shift $leaf] ? [dict get $shift $leaf] : 0.0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $moved}]
    if {$mean >= $target - $window} continue
    set count [expr {int(round(($target - $mean) / $step))}]
    if {!$count} continue
    set inst [$block findInst $leaf]
    set sinks [dict get $leaf_sinks $leaf]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    set net [[$inst getFirstOutput] getNet]
    for {set index 0} {$index < $count} {incr index} {
      incr balance_serial
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clkbuf_balance_$balance_serial]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clknet_balance_$balance_serial]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    incr added $count
  }
  puts "Balance: $removed delay buffers taken out, $added added before early leaves"
  return [expr {$removed + $added}]
}

# Balance the leaves where the level asks for it. The builder balances gated
# branches against free ones by its own delay model, which left the top's
# registers spread over 160 ps at SS.
set clock [lindex [all_clocks] 0]
set_propagated_clock [all_clocks]
set balance_serial 0
proc balance_leaves {} {
  global clock clock_balance_window clock_balance_step clock_root_buffer
  for {set round 1} {[info exists clock_balance_window] && $round <= 4} {incr round} {
    estimate_parasitics -placement
    if {![balance_round [get_full_name $clock] $clock_balance_window $clock_balance_step $clock_root_buffer]} break
    detailed_placement
  }
}
balance_leaves

# Delay the registers behind the macros' branch, where the level's structure has one
if {[llength [info procs register_delay]]} {
  register_delay
}

# Measure the registers' mean arrival and each tree buffer's, with the
# macro gates still off
estimate_parasitics -placement
set mean [mean_clock_arrival [get_full_name $clock] SS]
puts [format "Clock: mean register arrival %.1f ps at SS" $mean]
if {![info exists macro_clock_taps]} {
  set macro_clock_taps clkbuf*
}
set taps {}
foreach inst [$block getInsts] {
  if {![string match $macro_clock_taps [$inst getName]]} continue
  set output [$inst getFirstOutput]
  lappend taps $output [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
}

# Size up each macro gate for the macro's clock pin, and measure its delay
# from the clock root, or where the level asks, on the tree buffer nearest
# to it. On the root of a level as large as the top, gates spread over it
# see the slew of one long wire, and their delay reads 100 ps too long.
proc nearest_tap {inst} {
  global taps
  lassign [$inst getLocation] x y
  set best ""
  foreach {output arrival} $taps {
    lassign [[$output getInst] getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  return $best
}
if {![info exists macro_clock_measure]} {
  set macro_clock_measure root
}
set root [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
foreach {gate_pin macro_pin insertion} $macro_gates {
  set gate [$gate_pin getInst]
  $gate swapMaster $gate_master
  if {$macro_clock_measure eq "tap"} {
    $gate_pin connect [[nearest_tap $gate] getNet]
  } else {
    $gate_pin connect $root
  }
}
estimate_parasitics -placement

# Return the tree buffer for a gate: the nearest whose arrival lands within
# the window of the target, else, where the level gives a delay buffer, the
# latest one within reach that is early, else the one that misses least
proc pick_tap {gate target} {
  global taps macro_clock_window macro_clock_delay macro_clock_reach
  lassign [$gate getLocation] x y
  set best ""
  foreach {output arrival} $taps {
    lassign [[$output getInst] getLocation] tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set miss [expr {$arrival - $target}]
    set far [expr {[info exists macro_clock_reach] && $distance > $macro_clock_reach}]
    if {abs($miss) <= $macro_clock_window} {
      set cost [expr {$far ? 1e9 + $distance : $distance}]
    } elseif {[info exists macro_clock_delay] && $miss < 0} {
      set cost [expr {$far ? 1e9 + $distance : 1e3 * abs($miss)}]
    } else {
      set cost [expr {1e12 * abs($miss)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $output
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  return [list $best $best_arrival]
}

# Connect a gate to its tree buffer through a chain of delay buffers beside
# the gate, replacing any chain that it had. Each chain takes new names,
# because the timer can keep a destroyed instance's name.
proc chain_gate {gate_pin tap count} {
  global chains chain_serial macro_clock_delay
  set block [ord::get_db_block]
  set gate [$gate_pin getInst]
  set name [$gate getName]
  if {[dict exists $chains $name]} {
    foreach inst [dict get $chains $name] {
      set net [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  $gate_pin disconnect
  set net [$tap getNet]
  set insts {}
  for {set index 0} {$index < $count} {incr index} {
    incr chain_serial
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_delay] ${name}_delay_$chain_serial]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_${name}_delay_$chain_serial]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
    $inst setLocation {*}[$gate getLocation]
    $inst setPlacementStatus PLACED
    lappend insts $inst
  }
  $gate_pin connect $net
  dict set chains $name $insts
}

# Return a chain's delay per buffer at a corner, midway between early and late
proc chain_step {gate_pin corner} {
  global chains clock macro_clock_step
  set insts [dict get $chains [[$gate_pin getInst] getName]]
  if {![llength $insts]} {
    return $macro_clock_step
  }
  set times {}
  foreach pin [list [[lindex $insts 0] findITerm A] [[lindex $insts end] getFirstOutput]] {
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set at [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
    lappend times [sta::time_sta_ui [dict get $at [get_full_name $clock] $corner]]
  }
  return [expr {([lindex $times 1] - [lindex $times 0]) / [llength $insts]}]
}

# Return how far the registers behind a macro pin land from the registers'
# mean at a corner, counting the macro's own insertion
proc macro_offset {macro_pin corner mean} {
  global macro_insertion clock
  set master [[[$macro_pin getInst] getMaster] getName]
  set inside 0.0
  if {[info exists macro_insertion] && [dict exists $macro_insertion $master]} {
    set inside [dict get $macro_insertion $master $corner]
  }
  set pin [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set arrival [sta::time_sta_ui [dict get $times [get_full_name $clock] $corner]]
  return [list [expr {$arrival + $inside - $mean}] $arrival $inside $mean]
}

# Hang each gate where its arrival, with the gate's delay and the macro's own
# insertion added, lands within the window of the registers' mean. Where no
# tree buffer within reach has that arrival, hang it on an earlier one and
# make up the rest with delay buffers.
if {![info exists macro_clock_offset]} {
  set macro_clock_offset 0.0
}
set chains {}
set chain_serial 0
set hung {}
foreach {gate_pin macro_pin insertion} $macro_gates {
  set gate [$gate_pin getInst]
  set start [get_property [get_pins [$gate getName]/[[$gate_pin getMTerm] getName]] arrival_max_rise]
  set end [get_property [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]] arrival_max_rise]
  set target [expr {$mean + $macro_clock_offset - $insertion - ($end - $start)}]
  lassign [pick_tap $gate $target] tap arrival
  set count 0
  if {[info exists macro_clock_delay]} {
    set count [expr {max(0, int(round(($target - $arrival) / $macro_clock_step)))}]
  }
  chain_gate $gate_pin $tap $count
  dict set hung $gate_pin [list $tap $count]
  puts [format "Clock: %s on %s, arrival %.1f ps and %d delay buffers for a target of %.1f ps" \
    [$gate getName] [[$tap getNet] getName] $arrival $count $target]
}

# Adjust each chain until its macro lands within the window at both corners,
# since a tree buffer's wire and load shift both the gate's arrival and the
# registers' mean. Aim midway between the corners' offsets.
proc adjust_chains {} {
  global macro_clock_delay macro_clock_window macro_clock_offset macro_gates hung clock
  for {set round 1} {[info exists macro_clock_delay] && $round <= 4} {incr round} {
    estimate_parasitics -placement
    set slow_mean [mean_clock_arrival [get_full_name $clock] SS]
    set fast_mean [mean_clock_arrival [get_full_name $clock] FF]
    set moved 0
    foreach {gate_pin macro_pin insertion} $macro_gates {
      set slow [expr {[lindex [macro_offset $macro_pin SS $slow_mean] 0] - $macro_clock_offset}]
      set fast [expr {[lindex [macro_offset $macro_pin FF $fast_mean] 0] - $macro_clock_offset}]
      if {abs($slow) <= $macro_clock_window && abs($fast) <= $macro_clock_window} continue
      set offset [expr {($slow + $fast) / 2}]
      lassign [dict get $hung $gate_pin] tap count
      set step [expr {([chain_step $gate_pin SS] + [chain_step $gate_pin FF]) / 2}]
      set change [expr {int(round($offset / $step))}]
      if {!$change || ($count == 0 && $change > 0)} continue
      set count [expr {max(0, $count - $change)}]
      chain_gate $gate_pin $tap $count
      dict set hung $gate_pin [list $tap $count]
      puts [format "Clock: round %d, %s %+.1f ps at SS and %+.1f ps at FF, now %d delay buffers" \
        $round [[$macro_pin getInst] getName] $slow $fast $count]
      incr moved
    }
    if {!$moved} break
  }
}
adjust_chains

# The partitions' wires on the tree's nets slow the branches below them, by
# about 26 ps on the top's mean register arrival. Balance the leaves again
# with those wires in place, then bring the partitions to the new mean.
if {[info exists clock_balance_window] && [info exists macro_clock_delay]} {
  balance_leaves
  adjust_chains
}

# Legalise the tree
estimate_parasitics -placement
detailed_placement

# Where the level asks, fix the tree's buffers and inverters in place, from
# the clock port down through clock gates, so that the hold buffers that
# repair adds later, and their legalisation, cannot move them off the spots
# where the tree was balanced
proc fix_clock_tree {root} {
  set fixed 0
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[string match BUF* $master] || [string match INV* $master]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
          $inst setPlacementStatus FIRM
          incr fixed
        }
      } elseif {![string match ICG* $master]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $fixed
}
if {[info exists clock_fix_tree] && $clock_fix_tree} {
  puts "Clock: [fix_clock_tree $root] tree buffers and inverters fixed in place"
}

# Report where each macro's own registers land against the registers' mean
estimate_parasitics -placement
foreach corner {SS FF} {
  set corner_mean [mean_clock_arrival [get_full_name $clock] $corner]
  foreach {gate_pin macro_pin insertion} $macro_gates {
    lassign [macro_offset $macro_pin $corner $corner_mean] offset arrival inside mean
    puts [format "Clock: %s/%s at %.1f ps, inside %.1f ps, %+.1f ps from the mean of %.1f ps at %s" \
      [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] $arrival $inside $offset $mean $corner]
  }
}

# Order the scan chains along the tree, where the level asks
if {[info exists scan_order]} {
  source $scan_order
}

# Repair in a session of its own where the level asks. After the top's scan
# order had destroyed buffers in the database, repair_design in the same
# session stopped on ORD-2018 at a pin that the resizer still held, and ran
# in a new session on the same database.
if {[info exists cts_repair_session] && $cts_repair_session} {
  write_db $build/4_1_tree.odb
} else {
  source flow/lib/cts_repair.tcl
}
