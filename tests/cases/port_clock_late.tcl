# Late clock at a port register, for flat timing

# Usage: tclsh tests/cases/port_clock_late.tcl
# with TOP_NETLIST, TOP_SPEF and BAD_DIR in the environment. Writes a copy
# of the top's SPEF in which the clock net of the near_bar_release[0]
# output register has 1000 times its resistance, so that the registers on
# that net are clocked far later than the mean.
set bad_dir $env(BAD_DIR)
file mkdir $bad_dir

# Find the clock net of the register in the netlist
set channel [open $env(TOP_NETLIST)]
set text [read $channel]
close $channel
if {![regexp {\\near_bar_release\[0\]_reg\s+\(\.CLK\(([^)\s]+)\s*\)} $text -> net]} {
  error "no clock net for near_bar_release\[0\]_reg in $env(TOP_NETLIST)"
}
puts "Clock net of near_bar_release\[0\]_reg: $net"

# Scale the net's resistors, by its index where the SPEF has a name map
set input [open $env(TOP_SPEF)]
set output [open $bad_dir/late_clock.spef w]
set key $net
set section ""
set scaled 0
set inside 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*NAME_MAP} $line]} {
    set section map
  } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
    if {$name eq $net} {
      set key $index
    }
  } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
    set section net
    set inside [expr {$name eq $key}]
  } elseif {$inside && [regexp {^\*RES} $line]} {
    set section res
  } elseif {$inside && $section eq "res" && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> index from to value]} {
    set line "$index $from $to [expr {$value * 1000.0}]"
    incr scaled
  } elseif {[regexp {^\*END} $line]} {
    set inside 0
  }
  puts $output $line
}
close $input
close $output
if {$scaled == 0} {
  error "no resistor of net $net in $env(TOP_SPEF)"
}
puts "Wrote $bad_dir/late_clock.spef with $scaled resistors of $net scaled"
