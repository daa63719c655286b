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
