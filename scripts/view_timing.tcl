# Top view against the top's own timing

# Run from the repository's root:
#   tclsh scripts/view_timing.tcl
# Each mode and corner is timed in an sta session of its own.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs, each of which the environment can override
set out [setting VIEW_OUT build/view_timing]
set top_netlist [setting TOP_NETLIST build/lds_top/6_final.v]
set top_spef [setting TOP_SPEF build/lds_top/6_final.spef]
set view_dir [setting TOP_VIEW_DIR build/handoff/lds_top]
set partition_views [setting PARTITION_VIEW_DIR build/lds_partition/abstract]
set corners [setting VIEW_CORNERS {SS TT FF}]
set modes [setting VIEW_MODES {func shift bist}]

# The view may lie this far from the top's own timing, either way, on any
# port. It is the margin that flat timing allows the top's view of the
# partition.
set tolerance_ps 5.0

# The views' clock to output arcs carry no derate, because the level that
# places the block derates them as cell delays, as the top's clocks.sdc
# derates the partition's. The late view's arcs are set against the top's
# late timing and the early view's, read as the minimum library, against
# its early timing, with the same 5% each way.
set arc_derates {late 1.05 early 0.95}

# These inputs reach only their synchronisers and are bounded by maximum
# delay exceptions, whose bound changes with the mode's period, so neither
# side gives them a setup or hold that can be set against the other.
set exception_inputs {rst_n reg_rst_n test_mode}

# Stop with a verdict that a caller can read
proc fail {message} {
  puts "VIEW TIMING FAIL: $message"
  exit 1
}

# One session: the top's netlist and parasitics in one mode at one corner,
# with the partition's views, timing each listed port from time zero
if {[info exists env(VIEW_SESSION)]} {
  set mode $env(VIEW_MODE)
  set corner $env(VIEW_CORNER)
  set ports_file $out/ports.txt
  set sdc constraints/lds_top/$mode.sdc
  set partition_view $partition_views/lds_partition_$corner.lib
  set partition_early_view $partition_views/lds_partition_${corner}_early.lib
  foreach file [list $top_netlist $top_spef $partition_view $partition_early_view $ports_file $sdc] {
    if {![file readable $file]} {
      fail "missing file $file"
    }
  }
  source flow/lds_top/setup.tcl
  set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_msg 1212 198
  foreach flavour $flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $partition_view
  read_liberty -min $partition_early_view
  read_verilog $top_netlist
  link_design lds_top
  read_spef $top_spef
  # Read the mode's constraints without their port drivers, which the view
  # leaves to the chip. The clock port's driver alone puts about 20 ps at SS
  # on every figure.
  set ::clock_tree_built 1
  rename set_driving_cell view_set_driving_cell
  proc set_driving_cell {args} {}
  source $sdc
  rename set_driving_cell {}
  rename view_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  # Time from the clock pins' edges, as the view does
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # Set every listed port at time zero of its view clock
  set clocks {}
  foreach clock [all_clocks] {
    dict set clocks [get_full_name [get_property $clock sources]] $clock
  }
  set channel [open $ports_file]
  set listed {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
      lassign $line name direction clock_pin
      dict lappend listed $clock_pin [list $name $direction]
    }
  }
  close $channel
  set output [open $out/${mode}_$corner.sta w]
  dict for {clock_pin entries} $listed {
    if {![dict exists $clocks $clock_pin]} {
      fail "$mode has no clock on $clock_pin"
    }
    set clock [dict get $clocks $clock_pin]
    set period [get_property $clock period]
    set inputs {}
    set outputs {}
    foreach entry $entries {
      lassign $entry name direction
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        fail "the top's netlist has no port $name"
      }
      lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] $port
    }
    if {[llength $inputs]} {
      set_input_delay -max 0 -clock $clock $inputs
      set_input_delay -min 0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -max 0 -clock $clock $outputs
      set_output_delay -min 0 -clock $clock $outputs
    }
    foreach port $inputs {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[string is double -strict $setup] && abs($setup) < 1e20} {
          puts $output [list [get_full_name $port] setup $edge [expr {$period - $setup}]]
        }
        if {[string is double -strict $hold] && abs($hold) < 1e20} {
          puts $output [list [get_full_name $port] hold $edge [expr {-$hold}]]
        }
      }
    }
    foreach port $outputs {
      set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
      foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        if {[string is double -strict $late] && abs($late) < 1e20} {
          puts $output [list [get_full_name $port] late $edge [expr {$period - $late}] $load]
        }
        if {[string is double -strict $early] && abs($early) < 1e20} {
          puts $output [list [get_full_name $port] early $edge $early $load]
        }
      }
    }
  }
  close $output
  puts "View timing $mode $corner: [dict size $listed] clocks, ports timed into $out/${mode}_$corner.sta"
  exit 0
}

# Read a view's port timing: {pin {kind {edge value}}} for the input checks,
# and the clock to output tables of each output, with each pin's clock pin.
# The clock pins' own tree paths give the insertion, which is not compared.
proc read_view {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set view {}
  set tables {}
  set clocks {}
  set pin ""
  set direction ""
  set related ""
  set type ""
  set table ""
  set index ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*direction : (\S+);} $line -> direction]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      if {$type in {min_clock_tree_path max_clock_tree_path}} continue
      if {$type ni {setup_rising hold_rising rising_edge}} {
        fail "$path: $pin has a $type arc, which this check cannot compare"
      }
      dict set clocks $pin $related 1
    } elseif {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
      set index ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
      set index [lmap value [split $values ,] {string trim $value}]
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
      set values [lmap value [split $values ,] {string trim $value}]
      switch -- $type/$table {
        setup_rising/rise_constraint { dict set view $pin setup rise [lindex $values 0] }
        setup_rising/fall_constraint { dict set view $pin setup fall [lindex $values 0] }
        hold_rising/rise_constraint { dict set view $pin hold rise [lindex $values 0] }
        hold_rising/fall_constraint { dict set view $pin hold fall [lindex $values 0] }
        rising_edge/cell_rise { dict set tables $pin rise [list $index $values] }
        rising_edge/cell_fall { dict set tables $pin fall [list $index $values] }
      }
    }
  }
  return [list $view $tables $clocks]
}

# Hold the early view to the late one: the same lines but for its library
# name and the values of its clock to output tables, so that it can stand
# as the minimum library of the same cell
proc compare_views {late_path early_path} {
  set lines {}
  foreach path [list $late_path $early_path] {
    set channel [open $path]
    lappend lines [split [read $channel] \n]
    close $channel
  }
  lassign $lines late_lines early_lines
  if {[llength $late_lines] != [llength $early_lines]} {
    return "[llength $early_lines] lines against the late view's [llength $late_lines]"
  }
  set type ""
  set number 0
  foreach late $late_lines early $early_lines {
    incr number
    if {[regexp {^\s*timing_type : (\S+);} $late -> type]} {
    } elseif {[regexp {^\s*pin\(} $late]} {
      set type ""
    }
    if {$late eq $early} continue
    if {$number == 1 && [regexp {^library \((\S+)\) \{$} $late -> name] && $early eq "library (${name}_early) \{"} {
      continue
    }
    set pattern {^(\s*)values\("[^"]+"\);$}
    if {$type eq "rising_edge" && [regexp $pattern $late -> indent] && [regexp $pattern $early -> early_indent] \
        && $indent eq $early_indent} {
      continue
    }
    return "line $number differs from the late view: \"[string trim $early]\" against \"[string trim $late]\""
  }
  if {[lindex $early_lines 0] eq [lindex $late_lines 0]} {
    return "the library has the late view's name"
  }
  return ""
}

# Interpolate a table at one load, and refuse a load beyond its ends
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  if {$load < [lindex $index 0] || $load > [lindex $index end]} {
    error "load $load fF outside the table's [lindex $index 0] to [lindex $index end] fF"
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$load <= [lindex $index $i]} break
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

file mkdir $out
set start [clock seconds]
set kinds {setup hold late early}
set kind_names {setup "input setup" hold "input hold" late "clock to output, late" early "clock to output, early"}
set failed 0
set rows {}
foreach corner $corners {
  set view_file $view_dir/lds_top_$corner.lib
  set early_file $view_dir/lds_top_${corner}_early.lib
  foreach file [list $view_file $early_file] {
    if {![file readable $file]} {
      fail "missing file $file"
    }
  }
  lassign [read_view $view_file] view tables clocks
  set difference [compare_views $view_file $early_file]
  if {$difference ne ""} {
    fail "$early_file is not the late view with early arcs: $difference"
  }
  lassign [read_view $early_file] early_view early_tables early_clocks

  # List each port of the view with its one clock pin
  set ports [open $out/ports.txt w]
  set several {}
  dict for {pin names} $clocks {
    if {$pin in $exception_inputs} continue
    if {[dict size $names] > 1} {
      lappend several $pin
      continue
    }
    puts $ports [list $pin [expr {[dict exists $tables $pin] ? "output" : "input"}] [dict keys $names]]
  }
  close $ports

  # Time the same ports in each mode, and take the mode that needs most
  # of each, since the view stands for every mode at once
  set timed {}
  foreach mode $modes {
    puts [format "View timing %s at %s, %d s: timing the top" $mode $corner [expr {[clock seconds] - $start}]]
    set log $out/${mode}_$corner.log
    if {[catch {exec env VIEW_SESSION=1 VIEW_MODE=$mode VIEW_CORNER=$corner \
        sta -no_init -no_splash -threads [setting VIEW_THREADS 2] -exit [info script] >& $log} message]} {
      fail "$mode at $corner: the sta session stopped ([lindex [split $message \n] 0]), see $log"
    }
    set channel [open $out/${mode}_$corner.sta]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} continue
      lassign $line pin kind edge value load
      set key [list $pin $kind $edge]
      if {[dict exists $timed $key]} {
        lassign [dict get $timed $key] old
        set keep [expr {$kind eq "early" ? $value < $old : $value > $old}]
        if {!$keep} continue
      }
      dict set timed $key [list $value $load $mode]
    }
    close $channel
  }

  # Set the view against the top, port by port
  set report [open $out/$corner.txt w]
  puts $report [format "%-28s %-6s %-5s %10s %10s %10s  %s" port kind edge view_ps top_ps view-top mode]
  set extreme {}
  set untimed {}
  foreach kind $kinds {
    dict set extreme $kind [list 0.0 "" 0]
  }
  dict for {pin names} $clocks {
    if {$pin in $exception_inputs || $pin in $several} continue
    foreach kind $kinds {
      foreach edge {rise fall} {
        set key [list $pin $kind $edge]
        if {$kind in {late early}} {
          if {![dict exists $tables $pin $edge]} continue
        } elseif {![dict exists $view $pin $kind $edge]} {
          continue
        }
        if {![dict exists $timed $key]} {
          dict set untimed $pin 1
          continue
        }
        lassign [dict get $timed $key] top load mode
        if {$kind in {late early}} {
          set table [dict get [expr {$kind eq "late" ? $tables : $early_tables}] $pin $edge]
          if {[catch {table_value $table $load} value]} {
            fail "$corner: $pin: $value"
          }
          set value [expr {$value * [dict get $arc_derates $kind]}]
        } else {
          set value [dict get $view $pin $kind $edge]
        }
        set difference [expr {$value - $top}]
        puts $report [format "%-28s %-6s %-5s %10.1f %10.1f %+10.1f  %s" $pin $kind $edge $value $top $difference $mode]
        lassign [dict get $extreme $kind] largest where count
        incr count
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set where "$pin $edge ($mode)"
        }
        dict set extreme $kind [list $largest $where $count]
      }
    }
  }

  # Find ports that the top times and the view leaves out
  set missing {}
  dict for {key entry} $timed {
    lassign $key pin kind edge
    if {$kind in {late early}} {
      if {![dict exists $tables $pin $edge]} {
        dict set missing $pin 1
      }
    } elseif {![dict exists $view $pin $kind $edge]} {
      dict set missing $pin 1
    }
  }
  close $report

  foreach kind $kinds {
    lassign [dict get $extreme $kind] largest where count
    set verdict [expr {abs($largest) > $tolerance_ps ? "FAIL" : "PASS"}]
    if {$count == 0} {
      set verdict FAIL
      set where "no port compared"
    }
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    lappend rows [list $corner [dict get $kind_names $kind] $count [format %+.1f $largest] $where $verdict]
  }
  if {[dict size $missing]} {
    set failed 1
    puts "FAIL  $corner: the top times [dict size $missing] ports that the view has no arc or check for ([lrange [dict keys $missing] 0 4])"
  }
  if {[dict size $untimed]} {
    puts "Note  $corner: [dict size $untimed] ports of the view are timed in no mode of the top ([lrange [dict keys $untimed] 0 4])"
  }
  if {[llength $several]} {
    puts "Note  $corner: not compared, checks against several clocks: $several"
  }
  puts "Note  $corner: not compared, bounded by maximum delay exceptions: $exception_inputs"
}

# Summary, largest difference by corner and kind
puts ""
puts [format "The top's view against its own timing at the ports, tolerance %.1f ps either way:" $tolerance_ps]
puts [format "%-7s %-24s %8s %12s  %-40s %s" corner kind compared view-top_ps "at" verdict]
foreach row $rows {
  puts [format "%-7s %-24s %8s %12s  %-40s %s" {*}$row]
}
puts "Each port's figures are in $out/CORNER.txt"
if {$failed} {
  puts "VIEW TIMING FAIL"
  exit 1
}
puts "VIEW TIMING PASS"
