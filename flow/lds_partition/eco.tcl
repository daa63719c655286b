# Partition ECO: threshold-voltage swap on the slow corner's setup paths
#
# The routed partition misses setup at SS by 19.3 ps on 22 endpoints, from
# g_bank[2].u_bank.reserved_far_reg into the atomic operand registers. Setup
# and hold repair on the routed database had touched 926 nets, whose detailed
# route did not converge. A cell's SLVT flavour has the footprint, pin shapes
# and obstructions of its LVT one (the ECO stage compares them), so the swap
# leaves every wire in place and needs no routing.
#
# Each round takes the paths below the target at SS, up to ten an endpoint,
# and swaps each LVT logic cell on their data part to SLVT. Registers and the
# clock network keep their flavour, so that the clock arrivals and the
# registers' timing stay as the clock tree stage balanced them.

proc eco_swaps {} {
  set eco_setup_target 5.0
  set eco_rounds 6

  set block [ord::get_db_block]
  set db [ord::get_db]
  set eco_swapped 0
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 \
      -endpoint_path_count 10 -slack_max $eco_setup_target]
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
        if {[$master isSequential]} continue
        if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
        set clock 0
        foreach iterm [$dbinst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        if {$clock} continue
        set swap [$db findMaster ${base}_ASAP7_75t_SL]
        if {$swap eq "NULL"} continue
        dict set candidates $name [list $inst ${base}_ASAP7_75t_SL]
      }
    }
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    puts [format "ECO round %d: worst setup slack at SS %.1f ps, %d paths under %.1f ps, %d cells to swap" \
      $round $worst [llength $ends] $eco_setup_target [dict size $candidates]]
    if {![dict size $candidates]} break
    dict for {name swap} $candidates {
      replace_cell {*}$swap
    }
    incr eco_swapped [dict size $candidates]
  }
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  puts [format "ECO: %d cells swapped to SLVT; setup at SS %.1f ps, hold at FF %.1f ps" $eco_swapped $worst $hold]
}
