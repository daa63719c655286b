# Instance power at the workload

set level $::env(POWER_LEVEL)
set odb $::env(POWER_ODB)
set saif $::env(POWER_SAIF)
set out $::env(POWER_OUT)
set scopes $::env(POWER_SCOPES)
set min_nets [expr {[info exists ::env(POWER_MIN_NETS)] ? $::env(POWER_MIN_NETS) : 0.9}]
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

# Collect each scope's net toggles. The timer's SAIF reader takes pins only, and the trace
# holds nets, so the nets are read here and put on their drivers below.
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

# Count the level's signal ports and driven nets
set block [ord::get_db_block]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set driven_nets 0
foreach net [$block getNets] {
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
  if {![dict exists $net_counts $scope]} {
    error "power: $saif holds no net of $scope"
  }

  # Ports from the timer's own reader, every other net on its driving pin
  read_saif -scope $scope $saif
  set annotated 0
  foreach entry [dict get $net_counts $scope] {
    lassign $entry name high toggles
    set net [sta::find_net [string map {\\[ [ \\] ]} $name]]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      continue
    }
    set_power_activity -pins $drivers -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / $duration}]
    incr annotated
  }

  # Stop when too few nets take their activity from the trace
  utl::teeStringBegin
  report_activity_annotation
  set report [utl::teeStringEnd]
  set port_pins 0
  regexp -line {^saif\s+(\d+)} $report - port_pins
  set share [expr {double($annotated) / max(1, $driven_nets)}]
  puts [format "power: %s: %d pins read by the timer (%d ports), %d of %d driven nets (%.1f%%) set from the trace" \
    $scope $port_pins $ports $annotated $driven_nets [expr {100.0 * $share}]]
  if {$port_pins < $ports} {
    error "power: $scope gives $port_pins port pins, fewer than the level's $ports ports"
  }
  if {$share < $min_nets} {
    error "power: $scope gives [format %.1f [expr {100.0 * $share}]]% of the driven nets, below\
      [expr {100.0 * $min_nets}]%"
  }

  # Verilator's SAIF misses inputs that the bench drives from its class, so give those ports
  # the workload's rate instead
  if {[info exists ::env(POWER_PORT_ACTIVITY)]} {
    foreach rule $::env(POWER_PORT_ACTIVITY) {
      lassign $rule pattern activity duty
      set_power_activity -input_ports [get_ports $pattern] -activity $activity -duty $duty
      puts "power: ports $pattern at activity $activity, duty $duty"
    }
  }

  # Write each instance's total power in watts, under its database name
  set name [lindex [split $scope /] end]
  if {[info exists ::env(POWER_NAME)] && [llength $scopes] == 1} {
    set name $::env(POWER_NAME)
  }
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
