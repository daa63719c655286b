# A top early view later than the top

# Usage: tclsh tests/cases/view_timing_early_bad.tcl
# with VIEW (an early view of the top at one corner), BAD_DIR and DAMAGE in
# the environment. It writes BAD_DIR/ with the view under its own name:
# with DAMAGE=arcs every clock to output delay 20 ps later, which is kinder
# to hold at the chip's registers, and with DAMAGE=check the first hold
# check 10 ps smaller, so that the view no longer has the late view's checks.
set bad_dir $env(BAD_DIR)
set damage $env(DAMAGE)
if {$damage ni {arcs check}} {
  error "DAMAGE is $damage, neither arcs nor check"
}
file mkdir $bad_dir
set channel [open $env(VIEW)]
set lines [split [read $channel] \n]
close $channel

# Move the chosen values
set type ""
set table ""
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    if {$damage eq "arcs" && $type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 20.0}]}]
      set line [format {%svalues("%s");} $indent [join $values ,]]
      incr changed
    } elseif {$damage eq "check" && $type eq "hold_rising" && $changed == 0} {
      set line [format {%svalues("%.5f");} $indent [expr {$values - 10.0}]]
      incr changed
    }
  }
  lappend result $line
}
if {$changed == 0} {
  error "nothing to damage in $env(VIEW)"
}
set path $bad_dir/[file tail $env(VIEW)]
set channel [open $path w]
puts -nonewline $channel [join $result \n]
close $channel
if {$damage eq "arcs"} {
  puts "Wrote $path, $changed clock to output tables 20 ps later"
} else {
  puts "Wrote $path, one hold check 10 ps smaller"
}
