# Clock arrival at the port registers

# Run from the repository's root for one level's database:
#   LEVEL=lds_partition BUILD_DIR=build/lds_partition \
#     openroad -no_init -no_splash -threads 4 -exit scripts/clock_ports.tcl
# At one level it gives figures only, because sign-off judges them there.
# Flat timing sources it into each session and judges the flat design.

# The tighter of the two readings of the limit: a port register's arrival
# lies within 5% of the period and within 30 ps of the mean arrival of all
# registers, which the port budgets count from.
set port_spread_share 0.05
set port_spread_limit_ps 30.0

# A built tree drives a few dozen registers from each buffer (20 at most in
# the partition's), while before the tree one net drives hundreds.
set tree_limit 64

# Count register clock pins on each net: before the tree, one net drives hundreds
proc largest_clock_fanout {} {
  set counts {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict incr counts [get_full_name $net]
    }
  }
  set largest 0
  dict for {net count} $counts {
    set largest [expr {max($largest, $count)}]
  }
  return $largest
}

# Registers that a port reaches or that reach a port through logic only, by
# instance name, leaving out ports held constant by the mode and clock ports
proc port_path_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend outputs $port
  }
  set names {}
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $names
}

# Measure the arrival at every register and at the port registers, by corner
proc port_clock_figures {clock period_ps skip} {
  global port_spread_share port_spread_limit_ps
  set latencies [::clock_arrival::latencies $skip]
  if {![dict exists $latencies $clock]} {
    error "clock $clock reaches no register"
  }
  set ports [port_path_registers]
  set limit [expr {min($port_spread_share * $period_ps, $port_spread_limit_ps)}]
  set rows {}
  set all_times {}
  set port_times {}
  dict for {pin by_corner} [dict get $latencies $clock] {
    dict for {corner time} $by_corner {
      set time [sta::time_sta_ui $time]
      dict lappend all_times $corner $time
      if {[dict exists $ports [get_full_name [$pin instance]]]} {
        dict lappend port_times $corner $time
      }
    }
  }
  dict for {corner all} $all_times {
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set row [list corner $corner registers [llength $all] \
      mean_ps [format %.1f $mean] \
      min_ps [format %.1f [tcl::mathfunc::min {*}$all]] \
      max_ps [format %.1f [tcl::mathfunc::max {*}$all]]]
    if {![dict exists $port_times $corner]} {
      lappend row port_registers 0
      lappend rows $row
      continue
    }
    set port [dict get $port_times $corner]
    set low [tcl::mathfunc::min {*}$port]
    set high [tcl::mathfunc::max {*}$port]
    set off [expr {max($high - $mean, $mean - $low)}]
    lappend row port_registers [llength $port] \
      port_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$port] / [llength $port]}]] \
      port_min_ps [format %.1f $low] port_max_ps [format %.1f $high] \
      port_spread_ps [format %.1f [expr {$high - $low}]] \
      port_off_mean_ps [format %.1f $off] limit_ps [format %.1f $limit]
    lappend rows $row
  }
  return $rows
}

# Print the figures, write them to a file and count the corners over the limit
proc report_port_clocks {rows label path} {
  set channel [open $path w]
  set failures 0
  foreach row $rows {
    set line "Clock ports, $label:"
    foreach {key value} $row {
      append line " $key $value"
    }
    puts $line
    puts $channel $line
    if {![dict exists $row port_off_mean_ps]} {
      incr failures
    } elseif {[dict get $row port_off_mean_ps] > [dict get $row limit_ps]} {
      incr failures
    }
  }
  close $channel
  return $failures
}

if {[info exists clock_ports_session]} {
  return
}

# Read one level's database with both corners' views. CLOCK_ODB, CLOCK_SPEF
# and CLOCK_OUT can override the final database, its SPEF and the report folder.
source flow/lib/views.tcl
source flow/lib/corners.tcl
set odb [expr {[info exists env(CLOCK_ODB)] ? $env(CLOCK_ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists env(CLOCK_SPEF)] ? $env(CLOCK_SPEF) : "$build/6_final.spef"}]
set out [expr {[info exists env(CLOCK_OUT)] ? $env(CLOCK_OUT) : "$build/reports"}]
foreach file [concat [list $odb] [liberty_files SS] [liberty_files FF]] {
  if {![file readable $file]} {
    puts "CLOCK PORTS FAIL: missing file $file"
    exit 1
  }
}
read_corner_views
puts "Reading $odb"
read_db $odb

# Refuse a database without a clock tree
set largest [largest_clock_fanout]
puts "Clock: at most $largest register clock pins on one net"
if {$largest > $tree_limit} {
  puts "CLOCK PORTS FAIL: no clock tree in $odb, a net drives $largest register clock pins"
  exit 1
}

# Read extracted parasitics into both corners, or estimate them from placement
if {[file exists $spef]} {
  puts "Reading $spef"
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} else {
  puts "No $spef, so parasitics are estimated from placement"
  source $platform/setRC.tcl

  # Estimate clock wires on the tree's own layer, as the flow's clock step does
  set channel [open flow/$level/clock.tcl]
  if {![regexp -line {^set clock_layer (\S+)} [read $channel] -> clock_layer]} {
    puts "CLOCK PORTS FAIL: flow/$level/clock.tcl sets no clock_layer"
    exit 1
  }
  close $channel
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Measure in functional mode with the tree propagated
set ::clock_tree_built 1
source $constraints/func.sdc
set_propagated_clock [all_clocks]
file mkdir $out
set rows [port_clock_figures clk $clock_period [::clock_arrival::macros]]
set failures [report_port_clocks $rows "$level func, parasitics $parasitics" $out/clock_ports.txt]
if {$failures} {
  puts "CLOCK PORTS FIGURES: $failures corners over the limit or without port registers (judged by sign-off at this level)"
} else {
  puts "CLOCK PORTS FIGURES: every corner within the limit (judged by sign-off at this level)"
}
