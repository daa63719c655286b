# Instance power at the workload

set level $::env(POWER_LEVEL)
set odb $::env(POWER_ODB)
set saif $::env(POWER_SAIF)
set out $::env(POWER_OUT)
set scopes $::env(POWER_SCOPES)
set min_share [expr {[info exists ::env(POWER_MIN_SHARE)] ? $::env(POWER_MIN_SHARE) : 0.95}]
foreach path [list $odb $saif] {
  if {![file exists $path]} {
    error "power: $path is missing"
  }
}

# Typical corner, cells of both flavours and the macros that this level places
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
if {[info exists ::env(POWER_MACRO_LIBS)]} {
  foreach file $::env(POWER_MACRO_LIBS) {
    read_liberty $file
  }
}

# Functional constraints and the level's parasitics
read_db $odb
read_sdc constraints/$level/func.sdc
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]

# Collect each scope's net toggles
set net_counts [dict create]
set duration 0
set path {}
set channel [open $saif]
while {[gets $channel line] >= 0} {
  regexp {^\(DURATION (\d+)\)} $line - duration
  if {[regexp {^\(TIMESCALE (\S+)\)} $line - timescale] && $timescale ne "1ps"} {
    error "power: $saif counts in $timescale, not in ps"
  }
  if {[regexp {^\s*\(INSTANCE (\S+)} $line - instance]} {
    lappend path $instance
  } elseif {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$} $line - net high toggles]} {
    if {[join $path /] in $scopes} {
      dict lappend net_counts [join $path /] [list $net $high $toggles]
    }
  } elseif {[regexp {^(\s*)\)\s*$} $line - indent] && [string length $indent] == [llength $path]} {
    set path [lrange $path 0 end-1]
  }
}
close $channel
if {$duration <= 0} {
  error "power: $saif has no duration"
}
set cycles [expr {$duration / $period}]
puts [format "power: %s spans %.0f cycles of %.0f ps" $saif $cycles $period]

# Count the level's data inputs, driven nets and connected signal pins. A clock input
# keeps the activity of its clock, which the timer does not let a trace replace.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
    incr inputs
  }
}
set driven_nets 0
set pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr driven_nets
      break
    }
  }
}

array set no_keys {}
set scene [sta::parse_scene_or_default no_keys]
foreach scope $scopes {
  set name [lindex [split $scope /] end]
  if {[info exists ::env(POWER_NAME)] && [llength $scopes] == 1} {
    set name $::env(POWER_NAME)
  }

  # Put each net's activity on its driving pin or input port, which gives it to every pin
  # on the net. The timer's own SAIF reader is not used: it takes pins only, and it stops
  # on the divider in the names of a netlist's escaped identifiers (u_column/net13302).
  set annotated 0
  set traced_inputs 0
  set traced_pins 0
  set traced [dict create]
  set entries [expr {[dict exists $net_counts $scope] ? [dict get $net_counts $scope] : {}}]
  foreach entry $entries {
    lassign $entry net_name high toggles
    set net [sta::find_net [string map {\\[ [ \\] ]} $net_name]]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set activity [expr {$toggles / $cycles}]
    set duty [expr {double($high) / $duration}]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports {}
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    if {[llength $drivers]} {
      set_power_activity -pins $drivers -activity $activity -duty $duty
      incr annotated
    } elseif {[llength $ports]} {
      set_power_activity -input_ports $ports -activity $activity -duty $duty
      incr traced_inputs [llength $ports]
    } else {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {![dict exists $traced [$db_net getId]]} {
      dict set traced [$db_net getId] 1
      incr traced_pins [llength [$db_net getITerms]]
    }
  }

  # List the driven nets that the trace leaves out, with the master of their driver
  set channel [open $out/$name.untraced.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $traced [$net getId]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        puts $channel "[$net getName]\t[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
  close $channel

  # Stop when too few inputs, nets or pins take their activity from the trace
  set net_share [expr {double($annotated) / max(1, $driven_nets)}]
  set pin_share [expr {double($traced_pins) / max(1, $pins)}]
  puts [format "power: %s: %d of %d data inputs, %d of %d driven nets (%.1f%%) and %d of %d pins (%.1f%%) set from\
    the trace" $scope $traced_inputs $inputs $annotated $driven_nets [expr {100.0 * $net_share}] $traced_pins $pins \
    [expr {100.0 * $pin_share}]]
  set faults {}
  if {$traced_inputs < $inputs} {
    lappend faults "[expr {$inputs - $traced_inputs}] inputs not in the trace"
  }
  if {$net_share < $min_share} {
    lappend faults [format "%.1f%% of the driven nets" [expr {100.0 * $net_share}]]
  }
  if {$pin_share < $min_share} {
    lappend faults [format "%.1f%% of the pins" [expr {100.0 * $pin_share}]]
  }
  if {[llength $faults]} {
    puts "POWER FAIL: $scope: [join $faults {, }] from the trace, against [expr {100.0 * $min_share}]% of each\
      (untraced nets in $out/$name.untraced.txt)"
    exit 1
  }

  # Write each instance's total power in watts, under its database name
  set file $out/$name.tsv
  set channel [open $file w]
  puts $channel "instance\tpower_w"
  set total 0.0
  foreach inst [get_cells *] {
    set watts [lindex [sta::instance_power $inst $scene] 3]
    puts $channel "[[sta::sta_to_db_inst $inst] getName]\t$watts"
    set total [expr {$total + $watts}]
  }
  close $channel
  puts [format "power: %s %.3f mW in %d instances, written to %s" $scope [expr {$total * 1e3}] \
    [llength [get_cells *]] $file]
}
