# Flat timing through both levels

# Run from the repository's root:
#   sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs, each of which the environment can override
set out [setting FLAT_OUT build/flat_timing]
set top_netlist [setting TOP_NETLIST build/lds_top/6_final.v]
set top_spef [setting TOP_SPEF build/lds_top/6_final.spef]
set partition_netlist [setting PARTITION_NETLIST build/lds_partition/6_final.v]
set partition_spef [setting PARTITION_SPEF build/lds_partition/6_final.spef]
set partition_count 8

# FLAT_DEVELOPMENT=1 runs on netlists from before routing: it accepts a
# missing SPEF and a netlist without a clock tree and keeps clocks ideal.
# Such a run can fail but never passes.
set development [setting FLAT_DEVELOPMENT 0]

# Stop with a verdict that a caller can read
proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# The top's own view may be kinder than flat timing by at most this much on
# the worst paths through a partition pin, since the top is closed against it
set view_tolerance_ps 5.0
set view_compared 20

# Set the top's view against flat timing on the worst partition pins of one
# side, and return {kinder harsher compared} in ps, or an error message
proc compare_views {flat_file view_file column} {
  global view_compared
  foreach {name file} [list flat $flat_file view $view_file] {
    if {![file readable $file]} {
      return [list error "missing $file"]
    }
    set channel [open $file]
    set table($name) {}
    foreach line [split [read $channel] \n] {
      if {[string trim $line] eq ""} continue
      if {[llength $line] != 3} {
        close $channel
        return [list error "unread line in $file: $line"]
      }
      dict set table($name) [lindex $line 0] [lindex $line $column]
    }
    close $channel
  }
  set ranked {}
  dict for {pin slack} $table(flat) {
    if {$slack ne "none"} {
      lappend ranked [list $slack $pin]
    }
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$view_compared - 1}]]
  if {![llength $ranked]} {
    return [list error "no timed partition pin in $flat_file"]
  }
  set kinder -1e9
  set harsher -1e9
  foreach entry $ranked {
    lassign $entry flat pin
    if {![dict exists $table(view) $pin] || [dict get $table(view) $pin] eq "none"} {
      return [list error "the top's view times no path through $pin"]
    }
    set difference [expr {[dict get $table(view) $pin] - $flat}]
    set kinder [expr {max($kinder, $difference)}]
    set harsher [expr {max($harsher, -$difference)}]
  }
  return [list [format %.1f $kinder] [format %.1f $harsher] [llength $ranked]]
}

if {![info exists ::env(FLAT_SESSION)]} {

  # Run one session for each mode and corner, about 11 minutes and 6 GB each
  set modes [setting FLAT_MODES {func shift bist}]
  set corners [setting FLAT_CORNERS {SS FF}]
  file mkdir $out
  set rows {}
  set failures 0
  foreach corner $corners {
    foreach mode $modes {
      puts "Flat timing: $mode at $corner"
      set log $out/${mode}_$corner.log
      set summary $out/${mode}_$corner.summary
      file delete $summary
      set status [catch {
        exec env FLAT_SESSION=1 FLAT_MODE=$mode FLAT_CORNER=$corner \
          sta -no_init -no_splash -threads [setting FLAT_THREADS 4] -exit [info script] >& $log
      }]
      if {![file exists $summary]} {
        puts "  no summary; see $log"
        incr failures
        lappend rows [list $mode $corner - - - - - - - - - - - - "session failed"]
        continue
      }
      set channel [open $summary]
      set figures [read $channel]
      close $channel
      set verdict [dict get $figures verdict]
      if {$status || $verdict eq "fail"} {
        incr failures
      }

      # Time the same pins in the top's own view, with the partition's timing view
      set comparison {- - - -}
      if {!$development} {
        puts "Flat timing: the top's view, $mode at $corner"
        set view_log $out/${mode}_${corner}_view.log
        catch {
          exec env FLAT_SESSION=view FLAT_MODE=$mode FLAT_CORNER=$corner \
            sta -no_init -no_splash -threads [setting FLAT_THREADS 4] -exit [info script] >& $view_log
        }
        set comparison {}
        foreach column {1 2} {
          set result [compare_views $out/${mode}_${corner}_boundary_pins.txt $out/${mode}_${corner}_view_pins.txt $column]
          if {[lindex $result 0] eq "error"} {
            puts "  view comparison failed: [lindex $result 1]; see $view_log"
            lappend comparison error error
            set verdict fail
            continue
          }
          lassign $result kinder harsher compared
          lappend comparison $kinder $harsher
          if {$kinder > $view_tolerance_ps} {
            puts "  the top's view is $kinder ps kinder than flat timing on the $compared worst partition pins ([lindex {- setup hold} $column])"
            set verdict fail
          }
        }
        if {$verdict eq "fail" && !$status && [dict get $figures verdict] ne "fail"} {
          incr failures
        }
      }
      lappend rows [list $mode $corner {*}[lmap key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps \
        boundary_setup_ps boundary_hold_ps clock_port_off_mean_ps clock_limit_ps} {dict get $figures $key}] \
        {*}$comparison $verdict]
    }
  }

  # Print the table of modes and corners
  set format "%-6s %-6s %10s %12s %10s %12s %14s %14s %13s %11s %12s %13s %11s %12s  %s"
  set table [list [format $format mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    "boundary setup" "boundary hold" "port clock off" "port limit" "view kinder" "view harsher" \
    "view kinder" "view harsher" verdict]]
  foreach row $rows {
    lappend table [format $format {*}$row]
  }
  set channel [open $out/summary.txt w]
  puts $channel [join $table \n]
  close $channel
  puts "Flat timing in ps, with paths across a partition's boundary and the port registers' clock apart,"
  puts "and the top's own view against it on the $view_compared worst partition pins (setup, then hold):"
  puts [join $table \n]
  if {$failures} {
    fail "$failures of [llength $rows] sessions failed or missed timing"
  }
  if {$development} {
    puts "FLAT TIMING NOT JUDGED: development run (FLAT_DEVELOPMENT=1)"
    exit 2
  }
  puts "FLAT TIMING PASS"
  exit 0
}

# The top's own view: the top's netlist and SPEF with the partition's timing
# views, the early one as the minimum library
if {$env(FLAT_SESSION) eq "view"} {
  set mode $env(FLAT_MODE)
  set corner $env(FLAT_CORNER)
  set view [setting PARTITION_VIEW build/lds_partition/abstract/lds_partition_$corner.lib]
  set early_view [setting PARTITION_EARLY_VIEW build/lds_partition/abstract/lds_partition_${corner}_early.lib]
  set pins_file $out/${mode}_${corner}_boundary_pins.txt
  foreach file [list $top_netlist $top_spef $view $early_view $pins_file constraints/lds_top/$mode.sdc] {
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
  read_liberty $view
  read_liberty -min $early_view
  read_verilog $top_netlist
  link_design lds_top
  read_spef $top_spef
  set ::clock_tree_built 1
  source constraints/lds_top/$mode.sdc
  set_propagated_clock [all_clocks]

  # Read the pins that flat timing listed, and time each in the view
  set channel [open $pins_file]
  set lines [split [read $channel] \n]
  close $channel
  set output [open $out/${mode}_${corner}_view_pins.txt w]
  set count 0
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} {
      fail "the top's netlist has no pin [lindex $line 0]"
    }
    set slacks {}
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.1f $slack] : "none"}]
    }
    puts $output [list [lindex $line 0] {*}$slacks]
    incr count
  }
  close $output
  puts "View $mode $corner: $count partition pins timed in the top's view"
  exit 0
}

# One session: one mode at one corner
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set start [clock seconds]
proc progress {message} {
  global mode corner start
  puts [format "Flat %s %s, %d s: %s" $mode $corner [expr {[clock seconds] - $start}] $message]
}
set summary $out/${mode}_$corner.summary
if {$corner ni {SS TT FF}} {
  fail "corner $corner is none of SS, TT and FF"
}

# Check the netlists and constraints; the parasitics come later
set mode_sdc [setting FLAT_MODE_SDC constraints/lds_top/$mode.sdc]
foreach file [list $top_netlist $partition_netlist $mode_sdc] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

# Read the corner's views of both levels' cell flavours and of the SRAM
set all_flavours {}
foreach level {lds_partition lds_top} {
  source flow/$level/setup.tcl
  lappend all_flavours {*}$flavours
}
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour [lsort -unique $all_flavours] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}

# Silence the kit's Liberty notes, and the black boxes made for taps and
# fillers, which have no connection (the netlist check below covers them)
suppress_msg 1212 198

# The SRAM has a typical view only, and the SDC derates it by 10%.
lappend libraries $lib_dir/fakeram7_256x32.lib
foreach file $libraries {
  if {![file readable $file]} {
    fail "missing Liberty file $file"
  }
  read_liberty $file
}

# Check that every instance with a connection has a view or a module
proc netlist_masters {path} {
  set masters {}
  set modules {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
      lappend modules $name
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+\((.?)} $line -> master instance next]} {
      if {$master in {input output inout wire assign module}} continue
      if {$next ne ")"} {
        dict set masters $master 1
      }
    }
  }
  close $channel
  return [list [dict keys $masters] $modules]
}

progress "reading $partition_netlist and $top_netlist"
lassign [netlist_masters $partition_netlist] partition_masters partition_modules
lassign [netlist_masters $top_netlist] top_masters top_modules
if {"lds_partition" ni $partition_modules} {
  fail "$partition_netlist defines no module lds_partition"
}
set missing {}
foreach master [lsort -unique [concat $partition_masters $top_masters]] {
  if {$master in [concat $partition_modules $top_modules]} continue
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  fail "no view for connected cells [lrange $missing 0 9]"
}

# Link the top with the partition's netlist in each copy
read_verilog $partition_netlist
read_verilog $top_netlist
link_design lds_top
set copies {}
for {set index 0} {$index < $partition_count} {incr index} {
  set copy [get_cells -quiet u_partition_$index]
  if {![llength $copy]} {
    fail "no partition copy u_partition_$index"
  }
  lappend copies $copy
  if {![get_property $copy is_hierarchical]} {
    fail "[get_full_name $copy] is linked as a cell, not the partition's netlist"
  }
}

# Check that a clock tree drives the registers
set clock_ports_session 1
source scripts/clock_ports.tcl
set largest [largest_clock_fanout]
progress "at most $largest register clock pins on one net"
if {$largest > $tree_limit && !$development} {
  fail "no clock tree: a net drives $largest register clock pins (more than $tree_limit)"
}

# Read each level's parasitics, the partition's once for each copy
foreach file [list $top_spef $partition_spef] {
  if {![file readable $file] && !$development} {
    fail "missing file $file"
  }
}
set spef_count 0
if {[file exists $top_spef]} {
  progress "reading $top_spef"
  read_spef $top_spef
  incr spef_count
}
if {[file exists $partition_spef]} {
  foreach copy $copies {
    progress "reading $partition_spef into [get_full_name $copy]"
    read_spef -path [get_full_name $copy] $partition_spef
  }
  incr spef_count
}

# Check that every driver with a load has parasitics
if {$spef_count == 2} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set unannotated {}
  set counts {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      lappend unannotated [list $section $name]
    } elseif {[regexp {^  +\S+$} $line] && $section eq "partially unannotated"} {
      # Skip the loads listed under a partly annotated driver, which fails already
      continue
    } elseif {[string trim $line] ne ""} {
      fail "unread line in the annotation report: $line"
    }
  }
  if {[dict size $counts] != 2} {
    fail "the annotation report gave no counts"
  }
  set loaded {}
  foreach entry $unannotated {
    lassign $entry section name
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
      set driver [get_pins -quiet $name]
    }
    if {![llength $driver]} {
      fail "unannotated driver $name is neither a port nor a pin"
    }
    set loads [get_fanout -from $driver -pin_levels 1 -flat]
    if {[llength $loads] > 1 || $section eq "partially unannotated"} {
      lappend loaded "$name ($section)"
    }
  }
  if {[llength $loaded]} {
    fail "loaded drivers without parasitics: [llength $loaded], [lrange $loaded 0 9]"
  }
  progress "[dict get $counts unannotated] drivers without parasitics have no load"
} else {
  progress "development run without both levels' SPEF, so wires have none"
}

# Read the top's constraints of the mode, with clocks propagated where a tree is built
set ::clock_tree_built [expr {!$development}]
progress "reading $mode_sdc"
source $mode_sdc
if {!$development} {
  set_propagated_clock [all_clocks]
}

# Stop on an unclocked register or an unconstrained endpoint
if {![check_setup -verbose -no_clock -unconstrained_endpoints]} {
  fail "$mode at $corner has unclocked registers or unconstrained endpoints"
}
progress "every register clocked and every endpoint constrained"

# Worst slack of the paths through any of the pins on one side, and the
# pins in order of slack
proc worst_pin_slack {pins side} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < 1e20} {
      lappend slacks [list $slack $pin]
    }
  }
  set slacks [lsort -real -index 0 $slacks]
  set worst [expr {[llength $slacks] ? [format %.1f [lindex $slacks 0 0]] : "none"}]
  return [list $worst [lmap entry $slacks {lindex $entry 1}]]
}

# Report the worst paths
file mkdir $out
set prefix $out/${mode}_$corner
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > ${prefix}_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
set figures [list \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
progress "worst paths written to ${prefix}_setup.rpt and ${prefix}_hold.rpt"

# Collect the leaf pins that take a net across a partition's boundary: the
# loads inside a copy for its inputs, and the loads outside for its outputs.
# Every path through one of them crosses the boundary. Clock pins are left
# out, because their slack in shift mode comes from clock-as-data paths that
# end unconstrained (-5.6 ns at the partition's first clock buffer).
set receivers {}
set boundary_pins {}
foreach copy $copies {
  foreach pin [get_pins [get_full_name $copy]/*] {
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {![llength $net]} continue
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"
          && ![sta::is_clock $leaf]} {
        lappend receivers $leaf
        dict lappend boundary_pins [get_full_name $pin] $leaf
      }
    }
  }
}
if {![llength $receivers]} {
  fail "no net crosses a partition's boundary"
}

# Report the worst paths across a boundary, through the ten worst receiving pins
foreach {side name} {max setup min hold} {
  lassign [worst_pin_slack $receivers $side] worst ordered
  lappend figures boundary_${name}_ps $worst
  if {[llength $ordered]} {
    report_checks -path_delay $side -through [lrange $ordered 0 9] -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > ${prefix}_boundary_$name.rpt
  }
}
progress "[llength $receivers] pins receive nets across a boundary, paths in ${prefix}_boundary_*.rpt"

# Write the worst slack through each partition pin, for the top's own view to be set against
set channel [open ${prefix}_boundary_pins.txt w]
dict for {pin leaves} $boundary_pins {
  puts $channel [list $pin [lindex [worst_pin_slack $leaves max] 0] [lindex [worst_pin_slack $leaves min] 0]]
}
close $channel
progress "[dict size $boundary_pins] partition pins' worst slack in ${prefix}_boundary_pins.txt"

# Split the worst slack by level: the top's own endpoints and each copy's
set endpoints {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set owner top
  regexp {^(u_partition_\d+)/} [get_full_name $pin] -> owner
  dict lappend endpoints $owner $pin
}
foreach owner [lsort [dict keys $endpoints]] {
  foreach {side name} {max setup min hold} {
    lappend figures ${name}_${owner}_ps [lindex [worst_pin_slack [dict get $endpoints $owner] $side] 0]
  }
}
progress "slack split by level"

# Measure the clock at the port registers of the whole design
set port_failures 0
set row {}
if {$development} {
  progress "port registers' clock not measured, because clocks are ideal in a development run"
} else {
  set period [get_property [get_clocks clk] period]
  set rows [lmap row [port_clock_figures clk $period {fakeram7_256x32}] {dict replace $row corner $corner}]
  set port_failures [report_port_clocks $rows "flat $mode at $corner" ${prefix}_clock_ports.txt]
  set row [lindex $rows 0]
}
foreach key {mean_ps port_registers port_spread_ps port_off_mean_ps limit_ps} {
  lappend figures clock_$key [expr {[dict exists $row $key] ? [dict get $row $key] : "none"}]
}

# Judge the session: any negative slack fails, and a port register too far from the mean
set reasons {}
foreach {key value} $figures {
  if {[string match *_ps $key] && ![string match clock_* $key] && $value ne "none" && $value < 0} {
    lappend reasons "negative slack"
    break
  }
}
if {$port_failures && [dict exists $row port_off_mean_ps]} {
  lappend reasons "port registers [dict get $row port_off_mean_ps] ps off the mean clock arrival (limit [dict get $row limit_ps] ps)"
} elseif {$port_failures} {
  lappend reasons "no port registers found"
}
set verdict [expr {[llength $reasons] ? "fail" : ($development ? "development" : "pass")}]
lappend figures verdict $verdict
set channel [open $summary w]
foreach {key value} $figures {
  puts $channel [list $key $value]
  puts [format "Flat %s %s: %-34s %s" $mode $corner $key $value]
}
close $channel
if {$verdict eq "fail"} {
  fail "$mode at $corner: [join $reasons {, }]"
}
progress $verdict
