# A partition view kinder than the partition

# Usage: tclsh tests/cases/kind_view.tcl
# with VIEW (a partition timing view) and BAD_DIR in the environment. It
# writes BAD_DIR/kind_view.lib, whose every setup check is 100 ps smaller.
set bad_dir $env(BAD_DIR)
file mkdir $bad_dir
set channel [open $env(VIEW)]
set lines [split [read $channel] \n]
close $channel

# Lower each setup value by 100 ps
set type ""
set lowered 0
set result {}
foreach line $lines {
  if {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {$type eq "setup_rising" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
    set line [format {%svalues("%.5f");} $indent [expr {$value - 100.0}]]
    incr lowered
  }
  lappend result $line
}
if {$lowered == 0} {
  error "no setup check in $env(VIEW)"
}
set channel [open $bad_dir/kind_view.lib w]
puts -nonewline $channel [join $result \n]
close $channel
puts "Wrote $bad_dir/kind_view.lib, $lowered setup values 100 ps smaller"
