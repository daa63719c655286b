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
