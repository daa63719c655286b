# Early view of one corner

# write_timing_model cannot write the early side. It takes each output's
# arcs from the latest path alone, and it leaves the constraints' derates
# out while it writes: a late derate of 2.0 left the partition's view
# unchanged to the byte. Late derates and input slew set to the early ones
# change only the input checks, which the late view retimes anyway. The
# early side differs even on the late side's path and without derates,
# because it reads the low end of the kit's pin capacitance ranges. The
# early view is therefore the late view of this corner with every entry of
# its clock to output tables moved by the early less the late timing, both
# timed here at that entry's load and without derates, as the late view's
# arcs are. Its checks stay those of the late view.
set late_view $folder/${design}_$corner.lib
set early_view $folder/${design}_${corner}_early.lib

# Write early views from the routed level alone. With estimated parasitics
# the timing here lay 16 to 17 ps off write_timing_model's tables at the
# partition's outputs (4_cts and 3_place at SS), so the two did not measure
# alike there.
if {$source ne "6_final"} {
  error "early views are written from the final database only, not from $source"
}
if {![file readable $late_view]} {
  error "no late view $late_view, which the early view is written from"
}

# Read the late view's clock to output tables
set channel [open $late_view]
set lines [split [read $channel] \n]
close $channel
set arcs {}
set loads ""
set pin ""
set related ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    if {$type eq "rising_edge"} {
      if {[dict exists $arcs $pin] || $related eq ""} {
        error "$late_view: $pin has no single clock pin for its arcs"
      }
      dict set arcs $pin clock $related
    }
  } elseif {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
    if {$table eq "timing"} {
      set related ""
    }
  } elseif {$type eq "rising_edge" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
    set index [lmap value [split $values ,] {string trim $value}]
    if {$loads eq ""} {
      set loads $index
    } elseif {$index ne $loads} {
      error "$late_view: $pin $table has loads $index, not $loads"
    }
  } elseif {$type eq "rising_edge" && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
    dict set arcs $pin $table [lmap value [split $values ,] {string trim $value}]
  }
}
if {![dict size $arcs] || [llength $loads] < 2} {
  error "$late_view: no clock to output table"
}
set tables {cell_rise rise cell_fall fall rise_transition rise fall_transition fall}
dict for {pin arc} $arcs {
  foreach table [dict keys $tables] {
    if {![dict exists $arc $table] || [llength [dict get $arc $table]] != [llength $loads]} {
      error "$late_view: $pin has no $table table of [llength $loads] loads"
    }
  }
}

# Find the clock of each arc's clock pin
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_full_name $source] $clock
  }
}

# Time each output at each load of the tables, early and late, from the
# rising edge that the arcs start from
unset_timing_derate
set ports [lmap pin [dict keys $arcs] {get_ports $pin}]
set timed {}
foreach load $loads {
  set_load $load $ports
  dict for {pin arc} $arcs {
    set port [get_ports $pin]
    set clock_pin [dict get $arc clock]
    if {![dict exists $clocks $clock_pin]} {
      error "$pin: no clock on its clock pin $clock_pin"
    }
    set clock [dict get $clocks $clock_pin]
    foreach edge {rise fall} {
      foreach side {min max} {
        set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side -unconstrained]
        if {[llength $ends] != 1} {
          error "$pin: no $side path from $clock_pin to a $edge edge"
        }
        set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        dict lappend timed [list $pin $side $edge delay] $arrival
        dict lappend timed [list $pin $side $edge slew] [get_property $port slew_${side}_$edge]
      }
    }
  }
}

# Move the late tables by the early less the late timing. The late timing
# here must reproduce the late view's tables within the 5 ps that the
# views' own check allows, or the two would not measure alike.
set early_tables {}
set largest_shift {0 ""}
set largest_off {0 ""}
dict for {pin arc} $arcs {
  dict for {table edge} $tables {
    set quantity [expr {[string match cell_* $table] ? "delay" : "slew"}]
    set late_timed [dict get $timed [list $pin max $edge $quantity]]
    set early_timed [dict get $timed [list $pin min $edge $quantity]]
    set values {}
    foreach late [dict get $arc $table] late_here $late_timed early_here $early_timed load $loads {
      set shift [expr {$early_here - $late_here}]
      if {$quantity eq "delay" && $shift > 0.5} {
        error [format "%s %s at %s fF: the early side is %.2f ps later than the late side" $pin $table $load $shift]
      }
      if {$quantity eq "delay" && $shift < [lindex $largest_shift 0]} {
        set largest_shift [list $shift "$pin $edge at $load fF"]
      }
      set off [expr {$late_here - $late}]
      if {$quantity eq "delay" && abs($off) > abs([lindex $largest_off 0])} {
        set largest_off [list $off "$pin $edge at $load fF"]
      }
      lappend values [format %.5f [expr {$late + $shift}]]
    }
    dict set early_tables $pin $table [join $values ,]
  }
}
set tolerance_ps 5.0
if {abs([lindex $largest_off 0]) > $tolerance_ps} {
  error [format "the late timing here is %+.2f ps off the late view (%s), more than %.1f ps" \
    {*}$largest_off $tolerance_ps]
}

# Write the late view with the early tables under its own library name
set result {}
set pin ""
set type ""
set table ""
set written 0
foreach line $lines {
  if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
    set line "library (${name}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
  } elseif {$type eq "rising_edge" && [regexp {^(\s*)values\("[^"]+"\);} $line -> indent]} {
    set line "${indent}values(\"[dict get $early_tables $pin $table]\");"
    incr written
  }
  lappend result $line
}
if {$written != 4 * [dict size $arcs] || [lsearch -regexp $result {^library \(\S+_early\) \{$}] != 0} {
  error "$early_view: $written tables written for [dict size $arcs] outputs"
}
set channel [open $early_view w]
puts -nonewline $channel [join $result \n]
close $channel
puts [format "Abstract: %d outputs early, arcs up to %.1f ps earlier than the late view (%s)" \
  [dict size $arcs] [expr {-[lindex $largest_shift 0]}] [lindex $largest_shift 1]]
puts [format "Abstract: the late side timed here lies within %.2f ps of the late view (%s)" \
  [expr {abs([lindex $largest_off 0])}] [lindex $largest_off 1]]
puts "Abstract: $early_view"
