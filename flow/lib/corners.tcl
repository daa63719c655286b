# Corners and their reports

# Load the slow and fast views into one session
proc read_corner_views {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Registers that a port reaches or that reach a port, by instance name,
# leaving out the ports that the functional mode holds constant
proc port_registers {} {
  global held_ports
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set held 0
    foreach pattern $held_ports {
      if {[string match $pattern [get_full_name $port]]} {
        set held 1
      }
    }
    if {!$held} {
      lappend inputs $port
    }
  }
  set names {}
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $names
}

# Summarise slack by corner and the clock's arrival at the registers
proc report_corners {stage} {
  global build
  set reports $build/reports
  file mkdir $reports
  set lines {}
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      report_checks -path_delay $side -scenes $corner -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1 > $reports/${stage}_${name}_$corner.rpt
      lappend lines ${name}_worst_slack_${corner}_ps \
        [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      lappend lines ${name}_tns_${corner}_ps \
        [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  # Clock arrival at every register and at the port registers
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $latencies clk]} {
    set ports [port_registers]
    foreach corner {SS FF} {
      set all {}
      set port {}
      dict for {pin corners} [dict get $latencies clk] {
        if {![dict exists $corners $corner]} continue
        set time [sta::time_sta_ui [dict get $corners $corner]]
        lappend all $time
        if {[dict exists $ports [get_full_name [$pin instance]]]} {
          lappend port $time
        }
      }
      if {![llength $all]} {
        error "no register clock arrival found at corner $corner"
      }
      lappend lines insertion_mean_${corner}_ps [format %.1f [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
      lappend lines insertion_range_${corner}_ps \
        [format "%.1f %.1f" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
      if {[llength $port]} {
        lappend lines port_registers_$corner [llength $port]
        lappend lines port_skew_${corner}_ps \
          [format %.1f [expr {[tcl::mathfunc::max {*}$port] - [tcl::mathfunc::min {*}$port]}]]
        lappend lines port_range_${corner}_ps \
          [format "%.1f %.1f" [tcl::mathfunc::min {*}$port] [tcl::mathfunc::max {*}$port]]
      }
    }
  }

  # Count cells and area, taps and macros left out
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set buffers 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
    incr cells
    incr area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match clkbuf* [$inst getName]]} {
      incr buffers
    }
  }
  lappend lines cells $cells clock_buffers $buffers cell_area_um2 [format %.1f [expr {$area / double($dbu * $dbu)}]]

  set channel [open $reports/${stage}_summary.txt w]
  foreach {key value} $lines {
    puts $channel [format "%-26s %s" $key $value]
    puts [format "Timing: %-26s %s" $key $value]
  }
  close $channel
}

# Buffer each hold endpoint that repair_timing leaves under the margin, one
# buffer at the endpoint's pin a round, for up to six rounds. The repair
# stops with RSZ-0064 on scan inputs that already carry one hold buffer.
proc buffer_hold_leftovers {cell margin estimate prefix} {
  set serial 0
  for {set round 1} {$round <= 6} {incr round} {
    {*}$estimate
    utl::teeStringBegin
    report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -format end -digits 1
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack] && $slack < $margin} {
        dict set pins $pin $slack
      }
    }
    if {![dict size $pins]} break
    puts [format "Hold: round %d, %d endpoints under the %.0f ps margin, worst %.1f ps" $round [dict size $pins] \
      $margin [tcl::mathfunc::min {*}[dict values $pins]]]
    dict for {pin slack} $pins {
      incr serial
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name ${prefix}_$serial \
        -net_name ${prefix}_$serial
    }
  }
  puts "Hold: $serial buffers on the endpoints that repair left"
}
