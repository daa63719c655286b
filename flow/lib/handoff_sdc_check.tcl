# Flat SDC read back

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
set flat $::env(SDC_OUT)
set again $::env(SDC_AGAIN)

# Read the flat SDC into the netlist alone, with the corners that wrote
# it, and write it again; both copies must agree line by line
read_corner_views
read_db $build/6_final.odb
read_constraints $flat
write_sdc -no_timestamp -digits 4 $again
set channel [open $flat]
set first [split [read $channel] \n]
close $channel
set channel [open $again]
set second [split [read $channel] \n]
close $channel
set differences 0
foreach line_first $first line_second $second {
  if {$line_first ne $line_second} {
    if {[incr differences] <= 5} {
      puts "  flat:  $line_first"
      puts "  again: $line_second"
    }
  }
}
if {$differences} {
  error "$flat read back with $differences changed lines"
}
puts "Handoff SDC: $flat read back, [llength $first] lines unchanged"
