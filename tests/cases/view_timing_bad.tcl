# A top view kinder than the top

# Usage: tclsh tests/cases/view_timing_bad.tcl
# with VIEW (a view of the top at one corner) and BAD_DIR in the
# environment. It writes BAD_DIR/ with the view under its own name, every
# setup check 30 ps smaller.
set bad_dir $env(BAD_DIR)
file mkdir $bad_dir
set channel [open $env(VIEW)]
set lines [split [read $channel] \n]
close $channel

# Lower each setup value by 30 ps
set type ""
set lowered 0
set result {}
foreach line $lines {
  if {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {$type eq "setup_rising" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
    set line [format {%svalues("%.5f");} $indent [expr {$value - 30.0}]]
    incr lowered
  }
  lappend result $line
}
if {$lowered == 0} {
  error "no setup check in $env(VIEW)"
}
set path $bad_dir/[file tail $env(VIEW)]
set channel [open $path w]
puts -nonewline $channel [join $result \n]
close $channel
puts "Wrote $path, $lowered setup values 30 ps smaller"
