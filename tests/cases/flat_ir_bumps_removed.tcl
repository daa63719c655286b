# Bump table with one bump a rail, for the flat IR check

# Keep the first VDD and the first VSS bump of the table
set source [open $env(FLAT_IR_BUMPS)]
set table [open $env(BAD_BUMPS) w]
puts $table [gets $source]
set kept {}
while {[gets $source line] >= 0} {
  set net [lindex [split $line ,] 1]
  if {$net ni $kept} {
    puts $table $line
    lappend kept $net
  }
}
close $source
close $table
puts "flat_ir_bumps_removed: kept one bump of each of $kept"
