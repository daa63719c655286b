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
