# Abstract of one corner

source flow/lib/views.tcl
source flow/lib/checks.tcl
set corner $::env(CORNER)
set folder $build/abstract
if {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne ""} {
  set folder $::env(ABSTRACT_DIR)
}
file mkdir $folder

# Write the late view and LEF, or with VIEW_SIDE=early the early view
# from the late one
set side late
if {[info exists ::env(VIEW_SIDE)] && $::env(VIEW_SIDE) ne ""} {
  set side $::env(VIEW_SIDE)
}
if {$side ni {late early}} {
  error "VIEW_SIDE is $side, neither late nor early"
}

foreach file [liberty_files $corner] {
  read_liberty $file
}

# Time the early side through a hardened level on its early view
if {$side eq "early"} {
  foreach macro $macro_cells {
    if {[file exists $platform/lef/$macro.lef]} continue
    set early [file rootname [macro_view $macro lib $corner]]_early.lib
    if {![file readable $early]} {
      error "no early view $early of $macro"
    }
    read_liberty -min $early
  }
}

# Time the routed level with its tree and extracted parasitics, the level
# with its tree and estimated ones, or the placed level with ideal clocks
set source $::env(ABSTRACT_SOURCE)
read_db $build/$source.odb
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
if {[file exists flow/$level/views.tcl]} {
  source flow/$level/views.tcl
}
read_constraints $abstract_sdc

# Write the views for the input slew that the level's pins accept: the late
# side at that slew, the early side at none
if {[info exists view_input_slew]} {
  set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
  set_input_transition -max $view_input_slew $data_inputs
  set_input_transition -min 0 $data_inputs
}

# Write the views for the slew that the level above delivers at the clock
# pin, on both sides, since the clock to output arcs, the input checks and
# the insertion are timed from that pin for one slew only
if {[info exists view_clock_slew]} {
  if {![dict exists $view_clock_slew $corner]} {
    error "view_clock_slew gives no slew at $corner"
  }
  set_input_transition [dict get $view_clock_slew $corner] [get_ports clk]
}
if {$source eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Time the early side from the clock pins
if {$side eq "early"} {
  set_clock_latency -source 0 [all_clocks]
  source flow/lib/early_view.tcl
  exit
}

# Keep the clock tree's figures beside the views, since the top's tree
# allows for the insertion that the views were written with
if {$source ne "3_place" && $corner eq "SS" && $folder eq "$build/abstract"} {
  file copy -force $build/reports/${source}_summary.txt $folder/${design}_clock.txt
}

# Leave the source latency out of the view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

# State the pins' limits in the view, so that the level above repairs to
# them: the input slew that the view was written for, on every data input
# and, where one is given, on the clock pin, and the last load of the
# view's tables on every output
proc view_pin_limits {path input_slew output_load clock_slew} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set pin ""
  set inputs 0
  set outputs 0
  foreach line $lines {
    lappend result $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    # A bus group states the direction of its bits, and each bit again
    if {[regexp {^\s*bus\("[^"]+"\)} $line]} {
      set pin bus
      continue
    }
    if {[regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
      if {$pin eq ""} {
        error "$path: a direction outside a pin or bus group"
      }
      if {$pin eq "bus"} {
        set pin ""
        continue
      }
      if {$direction eq "input" && $pin ne "clk"} {
        lappend result "${indent}max_transition : $input_slew;"
        incr inputs
      } elseif {$direction eq "input" && $clock_slew ne ""} {
        lappend result "${indent}max_transition : $clock_slew;"
      } elseif {$direction eq "output"} {
        lappend result "${indent}max_capacitance : $output_load;"
        incr outputs
      }
      set pin ""
    }
  }
  if {$inputs == 0 || $outputs == 0} {
    error "$path: no pin limits written ($inputs inputs, $outputs outputs)"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $result \n]
  close $channel
  return [list $inputs $outputs]
}
if {[info exists view_input_slew]} {
  set clock_slew [expr {[info exists view_clock_slew] ? [dict get $view_clock_slew $corner] : ""}]
  lassign [view_pin_limits $folder/${design}_$corner.lib $view_input_slew $view_output_load $clock_slew] inputs outputs
  set clock_limit [expr {$clock_slew eq "" ? "" : ", the clock pin to $clock_slew ps"}]
  puts "Abstract: $inputs input pins limited to $view_input_slew ps, $outputs output pins to $view_output_load fF$clock_limit"
}

# Put the derates into the view's input checks. write_timing_model leaves
# the constraints' derates out, so the view's setup at offer_addr[151] was
# 392.0 ps where the level itself, derated, needs 429.0 (run record "Flat
# timing against the top's view"). Each input's setup and hold are timed
# here with the input at time zero of the clock that its checks name in
# the view, and no uncertainty, which the level above applies itself, and
# written over the view's values.
proc derated_input_checks {clocks} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set ports {}
  foreach port [all_inputs] {
    dict set ports [get_full_name $port] $port
  }
  set checks {}
  foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    if {![dict exists $clocks $source]} continue
    set inputs [lmap name [dict get $clocks $source] {dict get $ports $name}]
    set_input_delay -max 0 -clock $clock $inputs
    set_input_delay -min 0 -clock $clock $inputs
    set period [get_property $clock period]
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup_slack [get_property $port slack_max_$edge]
        set hold_slack [get_property $port slack_min_$edge]
        if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e20} {
          dict set checks $name setup_rising $edge [expr {$period - $setup_slack}]
        }
        if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e20} {
          dict set checks $name hold_rising $edge [expr {-$hold_slack}]
        }
      }
    }
  }
  return $checks
}

# Find the clock pin of each input's checks in the view, as {clock pins}.
# An input with checks against two clocks keeps the view's values, because
# its slack here would mix the paths to both.
proc input_check_clocks {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set related {}
  set pin ""
  set clock ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (setup_rising|hold_rising);} $line]} {
      dict set related $pin $clock 1
    }
  }
  set clocks {}
  dict for {pin names} $related {
    if {[dict size $names] == 1} {
      dict lappend clocks [lindex [dict keys $names] 0] $pin
    }
  }
  return $clocks
}

proc write_input_checks {path checks} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set pin ""
  set type ""
  set edge ""
  set written 0
  set kept {}
  set largest {0 ""}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge template]} {
      if {$type in {setup_rising hold_rising} && $template ne "scalar"} {
        error "$path: $pin has a $type table, not a single value"
      }
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value] && $type in {setup_rising hold_rising}} {
      if {[dict exists $checks $pin $type $edge]} {
        set derated [dict get $checks $pin $type $edge]
        if {$derated - $value > [lindex $largest 0]} {
          set largest [list [expr {$derated - $value}] "$pin $type $edge"]
        }
        set line [format {%svalues("%.5f");} $indent $derated]
        incr written
      } else {
        dict set kept $pin 1
      }
    }
    lappend result $line
  }
  if {$written == 0} {
    error "$path: no input check derated"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $result \n]
  close $channel
  return [list $written [dict keys $kept] $largest]
}

set view $folder/${design}_$corner.lib
lassign [write_input_checks $view [derated_input_checks [input_check_clocks $view]]] written kept largest
puts [format "Abstract: %d input checks derated, largest change %+.1f ps (%s); %d pins keep the view's values%s" \
  $written {*}$largest [llength $kept] [expr {[llength $kept] ? " ([lrange $kept 0 4])" : ""}]]

puts "Abstract: $folder/${design}_$corner.lib"

# Write each clock's arrival at the level's registers at this corner. Time
# nothing before write_timing_model: a timing update ahead of it raised
# the partition's clock to output arcs by about 16 ps at SS.
if {$source ne "3_place"} {
  set channel [open $folder/${design}_${corner}_insertion.txt w]
  puts $channel [format "%-10s %-8s %-10s %-10s %-10s %s" clock corner mean_ps min_ps max_ps registers]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [lmap {pin corners} $pins {sta::time_sta_ui [lindex [dict values $corners] 0]}]
    puts $channel [format "%-10s %-8s %-10.1f %-10.1f %-10.1f %d" $clock $corner \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  close $channel
  puts "Abstract: $folder/${design}_${corner}_insertion.txt"
}
if {$corner ne "SS"} {
  exit
}

# Write the LEF from the slow corner's session, every used layer covered
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

# Cover M6 only outside the top's reserved bands. The level's band
# obstructions keep the level's own wires out of them, and the cover that
# write_abstract_lef puts over the whole layer would keep the top out too.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}

# Keep the whole-layer cover on a level without bands, as the top
if {![llength $bands]} {
  puts "Abstract: $folder/$design.lef"
  exit
}
set covers {}
set low [$die yMin]
foreach band [lsort -integer -index 0 $bands] {
  lappend covers [list $low [lindex $band 0]]
  set low [lindex $band 1]
}
lappend covers [list $low [$die yMax]]
set m6_rects {}
foreach cover $covers {
  lassign $cover y1 y2
  if {$y2 > $y1} {
    lappend m6_rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
      [expr {$y1 / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
}
set channel [open $folder/$design.lef]
set lines [split [read $channel] \n]
close $channel
set result {}
set section ""
set layer ""
set m6_written 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section OBS
  } elseif {$section eq "OBS" && [lindex $words 0] eq "END"} {
    if {!$m6_written} {
      lappend result "    LAYER M6 ;" {*}$m6_rects
    }
    set section ""
  } elseif {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    if {$layer eq "M6"} {
      lappend result $line {*}$m6_rects
      set m6_written 1
      continue
    }
  } elseif {$section eq "OBS" && $layer eq "M6"} {
    continue
  }
  lappend result $line
}
set channel [open $folder/$design.lef w]
puts -nonewline $channel [join $result \n]
close $channel
puts "Abstract: $folder/$design.lef, M6 covered outside [llength $bands] reserved bands"
