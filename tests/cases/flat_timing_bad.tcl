# Damaged inputs for flat timing

# Usage: tclsh tests/cases/flat_timing_bad.tcl
# with BAD_DIR in the environment. From TOP_NETLIST it writes a top netlist
# with one cell that has no view, and from PARTITION_SPEF a partition SPEF
# that lacks one loaded net.
set bad_dir $env(BAD_DIR)
file mkdir $bad_dir

if {[info exists env(TOP_NETLIST)]} {

  # Rename the master of the first connected LVT cell in the top
  set channel [open $env(TOP_NETLIST)]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n\s*\w+_ASAP7_75t_(L)\s+\S+\s+\(\.} $text -> flavour]} {
    error "no connected LVT cell in $env(TOP_NETLIST)"
  }
  set text [string replace $text {*}$flavour Q]
  set channel [open $bad_dir/unlinked.v w]
  puts -nonewline $channel $text
  close $channel
  puts "Wrote $bad_dir/unlinked.v"
}

if {[info exists env(PARTITION_SPEF)]} {

  # Drop the first net with a load from the partition's SPEF
  set input [open $env(PARTITION_SPEF)]
  set output [open $bad_dir/unannotated.spef w]
  set block {}
  set dropped ""
  while {[gets $input line] >= 0} {
    if {$dropped eq "" && [string match {\*D_NET *} $line]} {
      set block [list $line]
      continue
    }
    if {[llength $block]} {
      lappend block $line
      if {$line ne "*END"} continue
      if {[lsearch -regexp $block {^\*I \S+ I\M}] >= 0} {
        set dropped [lindex $block 0 1]
      } else {
        puts $output [join $block \n]
      }
      set block {}
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if {$dropped eq ""} {
    error "no net with a load in $env(PARTITION_SPEF)"
  }
  puts "Wrote $bad_dir/unannotated.spef without net $dropped"
}
