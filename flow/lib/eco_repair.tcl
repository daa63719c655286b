# ECO repairs

# Worst slack in ps of one corner and side
proc eco_worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc eco_report_slack {step} {
  puts [format "ECO %s: setup at SS %.1f ps, hold at SS %.1f ps, hold at FF %.1f ps" $step \
    [eco_worst SS max] [eco_worst SS min] [eco_worst FF min]]
}

# Swap LVT logic on the slow corner's setup paths to SLVT, in rounds. Each
# round takes the paths below the target at SS, up to ten an endpoint, and
# swaps each LVT logic cell on their data part. The clock network keeps its
# flavour, so that the clock arrivals stay as the clock tree stage balanced
# them. Registers keep theirs too unless registers is 1: then the registers
# that launch or capture those paths are swapped as well, which shortens
# clock to output and setup without touching the clock network; clock gates
# and latches are never swapped. A cell's SLVT flavour has the footprint,
# pin shapes and obstructions of its LVT one, so the swap keeps every wire.
proc eco_swap_vt {target rounds {registers 0}} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 \
      -endpoint_path_count 10 -slack_max $target]
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set name [get_full_name $inst]
        if {[dict exists $candidates $name]} continue
        set dbinst [sta::sta_to_db_inst $inst]
        # a port's pin belongs to the top instance, which has no database cell
        if {$dbinst eq "NULL"} continue
        set master [$dbinst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
        set register [expr {[$master isSequential] && [regexp {^(DFF|SDF)} $base]}]
        if {[$master isSequential] && !($registers && $register)} continue
        # a register's clock pin is on the clock network; any other cell
        # with a clock net belongs to the network
        set clock 0
        foreach iterm [$dbinst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !$register} {
            set clock 1
          }
        }
        if {$clock} continue
        set swap [$db findMaster ${base}_ASAP7_75t_SL]
        if {$swap eq "NULL"} continue
        dict set candidates $name [list $inst ${base}_ASAP7_75t_SL]
      }
    }
    puts [format "ECO round %d: worst setup slack at SS %.1f ps, %d paths under %.1f ps, %d cells to swap" \
      $round [eco_worst SS max] [llength $ends] $target [dict size $candidates]]
    if {![dict size $candidates]} break
    dict for {name swap} $candidates {
      replace_cell {*}$swap
    }
    incr swapped [dict size $candidates]
  }
  puts [format "ECO: %d cells swapped to SLVT; setup at SS %.1f ps, hold at FF %.1f ps" $swapped \
    [eco_worst SS max] [eco_worst FF min]]
}

# The pins over their slew limit at the loaded corners, from the timer's
# own check report. A line that the pattern does not read stops the stage.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  set marked 0
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    incr marked
    if {![regexp {^\s*(\S+)\s+(?:\S+\s+)?[-\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin slew slack]} {
      error "ECO: slew check line not read: $line"
    }
    if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
      dict set pins $pin $slack
    }
  }
  if {$marked && ![dict size $pins]} {
    error "ECO: $marked slew violations reported and none read"
  }
  return $pins
}

# A master's drive family: its function part, drive strength and flavour,
# from the library's names (BUFx12f_ASAP7_75t_L: BUF, 12, f, L)
proc eco_drive_of {name} {
  if {![regexp {^(.+?)x(p?\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} $name -> base whole part fast flavour]} {
    return {}
  }
  set drive [expr {[string match p* $whole] ? "0.[string range $whole 1 end]" : $whole}]
  if {$part ne ""} {
    set drive "$drive.[string range $part 1 end]"
  }
  return [list $base $drive $fast $flavour]
}

# The next larger drive of a master in its own function and flavour, with
# the same pin names and not barred by the level's dont_use list, or NULL
proc eco_larger_master {master} {
  global dont_use_cells
  set own [eco_drive_of [$master getName]]
  if {![llength $own]} {
    return NULL
  }
  lassign $own base drive fast flavour
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      set theirs [eco_drive_of $name]
      if {![llength $theirs]} continue
      lassign $theirs other_base other_drive other_fast other_flavour
      if {$other_base ne $base || $other_flavour ne $flavour || $other_drive <= $drive} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      if {$best eq "NULL" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Repair the pins over their slew limit by their drivers alone, without a
# new buffer, so that no new net runs through the level. With step swap
# each driver takes its SLVT flavour, whose footprint and wires are its
# LVT one's; with step size, run inside the incremental route's marks, it
# takes the next larger drive of its flavour, and its nets are routed
# again. Clock network cells and sequential cells are left as they are.
proc eco_fix_slew {step rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set changed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [eco_slew_pins]
    set drivers {}
    set left 0
    dict for {pin slack} $pins {
      set cut [string last / $pin]
      if {$cut < 0} {
        incr left
        continue
      }
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: slew pin $pin has no instance in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "ECO: slew pin $pin has no net"
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [[$driver getMaster] isSequential]} {
        incr left
        continue
      }
      set master [$driver getMaster]
      set name [$master getName]
      if {$step eq "swap"} {
        if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
          incr left
          continue
        }
        set new [$db findMaster ${base}_ASAP7_75t_SL]
      } else {
        set new [eco_larger_master $master]
      }
      if {$new eq "NULL"} {
        incr left
        continue
      }
      set sta_inst [sta::find_instance [$driver getName]]
      if {$sta_inst eq "NULL"} {
        error "ECO: driver [$driver getName] not found by the timer"
      }
      dict set drivers [$driver getName] [list $sta_inst [$new getName]]
    }
    puts [format "ECO slew %s round %d: %d pins over their limit, %d drivers to change, %d pins left as they are" \
      $step $round [dict size $pins] [dict size $drivers] $left]
    if {![dict size $drivers]} break
    dict for {name swap} $drivers {
      replace_cell {*}$swap
    }
    incr changed [dict size $drivers]
  }
  puts [format "ECO slew %s: %d drivers changed, %d pins over their limit" $step $changed \
    [dict size [eco_slew_pins]]]
}

# Give the nets of the pins still over their slew limit a rule of twice the
# width and spacing, so that the route takes them again on wider wires.
# A net that runs over a hardened block can have no buffer along it, and a
# wire of twice the width has half the resistance. Clock nets and nets that
# already have a rule are left alone. Returns the nets, for the stage to
# take their wires off.
proc eco_widen_slew_nets {} {
  set block [ord::get_db_block]
  set rule_name ECO_SLEW_WIDE
  set rule NULL
  foreach existing [$block getNonDefaultRules] {
    if {[$existing getName] eq $rule_name} {
      set rule $existing
    }
  }
  if {$rule eq "NULL"} {
    create_ndr -name $rule_name -width {*2} -spacing {*2}
  }
  set nets {}
  set left 0
  set pins [eco_slew_pins]
  dict for {pin slack} $pins {
    set cut [string last / $pin]
    if {$cut < 0} {
      incr left
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: slew pin $pin has no instance in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      incr left
      continue
    }
    assign_ndr -ndr $rule_name -net [$net getName]
    dict set nets [$net getName] $net
  }
  puts [format "ECO slew wide: %d pins over their limit, %d nets given twice the width and spacing, %d pins left as they are" \
    [dict size $pins] [dict size $nets] $left]
  return [dict values $nets]
}

# Clock arrival in ps at a pin at a corner, midway between early and late
proc eco_arrival {pin corner} {
  global eco_clock
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $eco_clock $corner]]
}

# A hardened block's own clock insertion at a corner, as {mean_ps registers},
# from the figures written with its timing views. They are timed for the
# slew that the level above delivers at the clock pin through its own
# driver, whose delay the level counts itself. The block's final report
# counts its BUFx4 input driver into the insertion, 13.4 ps more at SS.
proc eco_block_insertion {master corner} {
  global eco_block_insertion_figures eco_clock
  if {![info exists eco_block_insertion_figures($master,$corner)]} {
    set path build/$master/abstract/${master}_${corner}_insertion.txt
    if {![file readable $path]} {
      error "ECO: no insertion figures $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set pattern "^$eco_clock\\s+\\S+\\s+(\[0-9.\]+)\\s+\[0-9.\]+\\s+\[0-9.\]+\\s+(\\d+)\\s*\$"
    if {![regexp -line $pattern $text -> mean registers]} {
      error "ECO: $path gives no mean insertion and register count of $eco_clock"
    }
    set eco_block_insertion_figures($master,$corner) [list $mean $registers]
  }
  return $eco_block_insertion_figures($master,$corner)
}

# Mean clock arrival in ps of all the design's registers at a corner: the
# level's own, and each hardened block's at the block's clock pin plus the
# block's own mean insertion. Flat timing counts the port budgets from this
# mean, not from the level's own.
proc eco_design_mean {corner} {
  global eco_clock macro_clock_pins
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $eco_clock] {
    if {![dict exists $corners $corner]} continue
    set sum [expr {$sum + [sta::time_sta_ui [dict get $corners $corner]]}]
    incr count
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} continue
    lassign [eco_block_insertion $master $corner] insertion registers
    set arrival [eco_arrival [$inst getName]/[dict get $macro_clock_pins $master] $corner]
    set sum [expr {$sum + $registers * ($arrival + $insertion)}]
    incr count $registers
  }
  return [expr {$sum / $count}]
}

# Offset in ps of each hardened block's registers from the whole design's
# mean at a corner, by instance name
proc eco_block_offsets {corner} {
  global macro_clock_pins
  set mean [eco_design_mean $corner]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} continue
    set arrival [eco_arrival [$inst getName]/[dict get $macro_clock_pins $master] $corner]
    set insertion [lindex [eco_block_insertion $master $corner] 0]
    dict set offsets [$inst getName] [expr {$arrival + $insertion - $mean}]
  }
  return $offsets
}

# The clock tree stage's driver and delay buffers ahead of a block's clock
# pin, from the pin up
proc eco_block_chain {inst} {
  global macro_clock_pins
  set chain {}
  set net [[$inst findITerm [dict get $macro_clock_pins [[$inst getMaster] getName]]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match macro_clock_* [[$driver getInst] getName]]} break
    set cell [$driver getInst]
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# Bring each hardened block's registers within window ps of the blocks'
# median offset from the whole design's mean at SS, one buffer of its
# clock chain a round: SLVT moves a block earlier, LVT later. The chains
# step in whole buffers of about 17 ps, and the top's tree stage left two
# blocks a step later than the rest. Both flavours have one footprint, so
# every wire stays.
proc eco_aim_blocks {window} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= 12} {incr round} {
    set offsets [eco_block_offsets SS]
    set sorted [lsort -real [dict values $offsets]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set moved 0
    dict for {name offset} $offsets {
      set excess [expr {$offset - $median}]
      if {abs($excess) <= $window} continue
      set from [expr {$excess > 0 ? "L" : "SL"}]
      set to [expr {$excess > 0 ? "SL" : "L"}]
      set choice {}
      foreach cell [eco_block_chain [$block findInst $name]] {
        if {[regexp "^(.*)_ASAP7_75t_$from\$" [[$cell getMaster] getName] -> base] \
            && [$db findMaster ${base}_ASAP7_75t_$to] ne "NULL"} {
          set choice [list $cell ${base}_ASAP7_75t_$to]
          break
        }
      }
      if {![llength $choice]} {
        puts [format "ECO block clock: %s %+.1f ps from the median, no chain buffer left to swap" $name $excess]
        continue
      }
      lassign $choice cell swap
      puts [format "ECO block clock round %d: %s %+.1f ps from the median at SS, %s to %s" \
        $round $name $excess [$cell getName] $swap]
      replace_cell [sta::find_instance [$cell getName]] $swap
      incr moved
    }
    incr swapped $moved
    if {!$moved} break
  }
  foreach corner {SS FF} {
    set line [format "ECO block clock: %d buffers swapped; offsets from the design's mean of %.1f ps at %s:" \
      $swapped [eco_design_mean $corner] $corner]
    dict for {name offset} [eco_block_offsets $corner] {
      append line [format " %s %+.1f" $name $offset]
    }
    puts $line
  }
}

# Port registers' clock arrivals by the leaf that drives them, as
# {leaf {SS {times} FF {times}}}
proc eco_port_leaves {} {
  global eco_clock
  set ports [port_registers]
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $eco_clock] {
    if {![dict exists $ports [get_full_name [$pin instance]]]} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [[$driver getInst] getName]
    foreach corner {SS FF} {
      set times [expr {[dict exists $leaves $leaf $corner] ? [dict get $leaves $leaf $corner] : {}}]
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
      dict set leaves $leaf $corner $times
    }
  }
  return $leaves
}

# Print the port registers' spread about the whole design's mean
proc eco_report_ports {step} {
  set low {SS 1e9 FF 1e9}
  set high {SS -1e9 FF -1e9}
  dict for {leaf corners} [eco_port_leaves] {
    foreach corner {SS FF} {
      set times [dict get $corners $corner]
      dict set low $corner [expr {min([dict get $low $corner], [tcl::mathfunc::min {*}$times])}]
      dict set high $corner [expr {max([dict get $high $corner], [tcl::mathfunc::max {*}$times])}]
    }
  }
  foreach corner {SS FF} {
    set mean [eco_design_mean $corner]
    puts [format "ECO port clock %s at %s: design's mean %.1f ps, port registers %.1f to %.1f ps (%+.1f, %+.1f)" \
      $step $corner $mean [dict get $low $corner] [dict get $high $corner] \
      [expr {[dict get $low $corner] - $mean}] [expr {[dict get $high $corner] - $mean}]]
  }
}

# Delay each clock leaf whose port registers arrive more than window ps
# before the whole design's mean at SS or FF, by a chain of buffers ahead
# of the leaf's driver, as many as that corner needs by the buffer's delay
# (steps, by corner), and no more than keep its latest port register inside
# the window. The count comes from one measurement before any change, since
# a changed net loses its extracted parasitics and reads too fast until it
# is routed again. The top's taps aim at the top's own mean, which its
# 11,600 registers set, while the partitions' 23,700 registers arrive later.
proc eco_aim_port_leaves {window cell steps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "ECO: no cell $cell for the port registers' clock"
  }
  eco_report_ports before
  set means [dict create SS [eco_design_mean SS] FF [eco_design_mean FF]]
  set serial 0
  set delayed 0
  set kept 0
  dict for {leaf corners} [eco_port_leaves] {
    set need 0
    set room 1000
    foreach corner {SS FF} {
      set times [dict get $corners $corner]
      set mean [dict get $means $corner]
      set step [dict get $steps $corner]
      set low [tcl::mathfunc::min {*}$times]
      if {$low < $mean - $window} {
        set need [expr {max($need, int(ceil(($mean - $window - $low) / $step)))}]
      }
      set room [expr {min($room, int(floor(($mean + $window - [tcl::mathfunc::max {*}$times]) / $step)))}]
    }
    if {!$need} continue
    set count [expr {min($need, $room)}]
    set inst [$block findInst $leaf]
    set type [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $type] ? "CLK" : "A"}]]
    if {$count < 1 || $input eq "NULL" || [$input getNet] eq "NULL"} {
      incr kept
      continue
    }
    set net [$input getNet]
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
      incr serial
      set name clkbuf_port_delay_$serial
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
    }
    $input connect $net
    incr delayed
  }
  puts "ECO port clock: $delayed leaves delayed by $serial buffers, $kept early leaves without room to move"
}

# Columns with rows through each row of hardened blocks, as {x low high}
# in um: the channels where a repeater can stand on a net that has to pass
# a block row
proc eco_channels {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set bands [list [$box yMin] [$box yMax]] 1
  }
  set channels {}
  foreach band [dict keys $bands] {
    lassign $band low high
    set columns {}
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $low || [$box yMax] > $high} continue
      dict incr columns [list [$box xMin] [$box xMax]]
    }
    set most [tcl::mathfunc::max 0 {*}[dict values $columns]]
    dict for {span count} $columns {
      if {$count < 0.9 * $most} continue
      lassign $span left right
      lappend channels [list [expr {($left + $right) / 2.0 / $dbu}] [expr {$low / double($dbu)}] \
        [expr {$high / double($dbu)}]]
    }
  }
  return $channels
}

# Whether a path of corners passes over no block, as boxes in um
proc eco_path_clear {corners blocks} {
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    foreach box $blocks {
      lassign $box left bottom right top
      if {min($x0, $x1) < $right - 0.5 && max($x0, $x1) > $left + 0.5 \
          && min($y0, $y1) < $top - 0.5 && max($y0, $y1) > $bottom + 0.5} {
        return 0
      }
    }
  }
  return 1
}

# Whether every point stands on a row, as boxes in um, so that a repeater
# can be placed there: a gap between two blocks without rows is no channel
proc eco_points_on_rows {points rows} {
  foreach point $points {
    lassign $point x y
    set found 0
    foreach row $rows {
      lassign $row left bottom right top
      if {$x >= $left - 0.3 && $x <= $right + 0.3 && $y >= $bottom - 0.3 && $y <= $top + 0.3} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Points along a path of corners, every corner and enough between them
# that no piece is longer than step um
proc eco_path_points {corners step} {
  set points {}
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 1.0} continue
    set count [expr {int(ceil($length / $step))}]
    for {set part 1} {$part <= $count} {incr part} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $part / double($count)}] \
        [expr {$y0 + ($y1 - $y0) * $part / double($count)}]]
    }
  }
  # the last point is the load itself
  return [lrange $points 0 end-1]
}

# Whether every endpoint behind a load pin, through buffers and inverters,
# is a pin or a port that matches the patterns, such as the scan inputs and
# the scan output ports
proc eco_scan_only {iterm patterns} {
  set queue [list $iterm]
  set seen 0
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$current getInst]
    set pin [$inst getName]/[[$current getMTerm] getName]
    set type [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $type] && [incr seen] < 100} {
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL"} {
        return 0
      }
      foreach bterm [$net getBTerms] {
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern [$bterm getName]]} {
            set matched 1
          }
        }
        if {!$matched} {
          return 0
        }
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend queue $load
        }
      }
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

# Buffer again each net with one load whose slew there exceeds target ps
# at SS, with repeaters at most step um apart. Where a hardened block lies
# between the driver and the load, the path runs through the nearest
# channel with rows, since no repeater can stand over the block and the
# router otherwise takes the straight way across it: the top's scan and
# register port nets between the south edge's pins and the spine ran 130 um
# over a partition on M7 and reached 402 ps. A net whose load has less than
# slack ps of setup slack is left as it is, unless it only feeds pins and
# ports that match the patterns.
proc eco_channel_nets {target step cell slack patterns} {
  global eco_channel_serial
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "ECO: no cell $cell for the channel repeaters"
  }
  if {![info exists eco_channel_serial]} {
    set eco_channel_serial 0
  }
  set channels [eco_channels]
  puts "ECO channels: [llength $channels] columns with rows, [join [lmap channel $channels {format %.1f [lindex $channel 0]}] { }] um"
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }

  # Find the load pins over the target
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} continue
    lappend found [list $net $load $slew $pin]
  }
  puts "ECO channels: [llength $found] nets with one load over $target ps at SS"

  set rebuffered 0
  foreach entry $found {
    lassign $entry net load slew pin
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ECO channels: [$net getName] has no driver, left as it is"
      continue
    }
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && abs($setup) < 1e20 && $setup < $slack
        && ![eco_scan_only $load $patterns]} {
      puts [format "ECO channels: %s at %.1f ps has %.1f ps of setup slack, left as it is" \
        [$net getName] $slew $setup]
      continue
    }
    lassign [$driver getAvgXY] - x0 y0
    lassign [$load getAvgXY] - x1 y1
    foreach name {x0 y0 x1 y1} {
      set $name [expr {[set $name] / double($dbu)}]
    }

    # A block's pin on its edge gets a stub out to the nearest row beyond
    # that edge
    set start [list [list $x0 $y0]]
    set end [list [list $x1 $y1]]
    foreach box $blocks {
      lassign $box left bottom right top
      foreach side {start end} x [list $x0 $x1] y [list $y0 $y1] {
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set upward [expr {$top - $y < $y - $bottom}]
        set out ""
        foreach row $rows {
          lassign $row row_left row_bottom row_right row_top
          if {$x < $row_left || $x > $row_right} continue
          set middle [expr {($row_bottom + $row_top) / 2.0}]
          if {$upward && $row_bottom >= $top && ($out eq "" || $middle < $out)} {
            set out $middle
          } elseif {!$upward && $row_top <= $bottom && ($out eq "" || $middle > $out)} {
            set out $middle
          }
        }
        if {$out eq ""} continue
        if {$side eq "start"} {
          lappend start [list $x0 $out]
          set y0 $out
        } else {
          set end [linsert $end 0 [list $x1 $out]]
          set y1 $out
        }
      }
    }

    # Take the shorter L-shaped path that passes no block, or else the
    # shortest way through a channel
    set corners {}
    set through ""
    foreach path [list [concat $start [list [list $x1 $y0]] $end] [concat $start [list [list $x0 $y1]] $end]] {
      if {[eco_path_clear $path $blocks] && [eco_points_on_rows [eco_path_points $path $step] $rows]} {
        set corners $path
        break
      }
    }
    if {![llength $corners]} {
      set best ""
      foreach channel $channels {
        set x [lindex $channel 0]
        set path [concat $start [list [list $x $y0] [list $x $y1]] $end]
        set detour [expr {abs($x0 - $x) + abs($x1 - $x)}]
        if {[eco_path_clear $path $blocks] && [eco_points_on_rows [eco_path_points $path $step] $rows]
            && ($best eq "" || $detour < $best)} {
          set corners $path
          set best $detour
          set through $x
        }
      }
    }
    if {![llength $corners]} {
      puts "ECO channels: [$net getName] has no way around the blocks, left as it is"
      continue
    }

    # Chain the repeaters from the driver's net to the load
    set points [eco_path_points $corners $step]
    set current $net
    $load disconnect
    foreach point $points {
      incr eco_channel_serial
      set name channel_buffer_$eco_channel_serial
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $current
      set current [odb::dbNet_create $block channel_net_$eco_channel_serial]
      [$buffer findITerm Y] connect $current
      $buffer setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
    $load connect $current
    incr rebuffered
    puts [format "ECO channels: %s at %.1f ps, %d repeaters from (%.0f, %.0f) to (%.0f, %.0f)%s" \
      [$net getName] $slew [llength $points] $x0 $y0 $x1 $y1 \
      [expr {$through ne "" ? [format " through the channel at %.1f um" $through] : ""}]]
  }
  puts "ECO channels: $rebuffered nets buffered again"
}
