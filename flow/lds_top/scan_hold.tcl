# Scan input hold

# Delay each scan input that misses hold with buffers right at its pin, so
# that no hold buffer lands on a net that a functional path shares. Size
# each endpoint's buffers from its slack and check again, a few rounds.
proc repair_scan_hold {} {
  global hold_margin scan_hold_cell scan_hold_step
  set serial 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    utl::teeStringBegin
    report_checks -path_delay min -group_path_count 20000 -endpoint_path_count 1 -format end -digits 1 \
      -to [get_pins -hierarchical */SI]
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+/SI)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack] && $slack < $hold_margin} {
        if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
          dict set pins $pin $slack
        }
      }
    }
    if {![dict size $pins]} break
    set added 0
    dict for {pin slack} $pins {
      set count [expr {max(1, int(ceil(($hold_margin - $slack) / $scan_hold_step)))}]
      for {set index 0} {$index < $count} {incr index} {
        incr serial
        insert_buffer -buffer_cell $scan_hold_cell -load_pins [get_pins $pin] -buffer_name scan_hold_$serial \
          -net_name scan_hold_$serial
        incr added
      }
    }
    puts [format "Scan hold: round %d, %d scan inputs under the %.0f ps margin, worst %.1f ps, %d buffers" \
      $round [dict size $pins] $hold_margin [tcl::mathfunc::min {*}[dict values $pins]] $added]
  }
  puts "Scan hold: $serial buffers at scan inputs"
}
