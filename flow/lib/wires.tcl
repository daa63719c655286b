# Wiring check of a routed database

# Stop on any signal net of two or more pins that has no wire
proc check_signal_wires {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] signal nets without wires, such as [lrange $unrouted 0 4]"
  }
  puts "Check: every signal net of two or more pins has a wire"
}

# Stop when the detailed router's marker file holds more markers than the
# stage allows, or when the file is missing
proc check_route_markers {report allowed} {
  if {![file exists $report]} {
    error "no marker file $report from the detailed route"
  }
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$count > $allowed} {
    error "$count route markers left in $report, $allowed allowed"
  }
  puts "Check: $count route markers in $report, $allowed allowed"
}
