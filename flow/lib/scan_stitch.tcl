# Scan chain stitching

# Cut the scan flops into vertical strips of equal count, one chain each.
# A chain climbs the west half of its strip and comes back down the east
# half in 5 um bands, so that both of its ends lie near the south edge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {5 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count > $scan_chains * $scan_chain_limit} {
  error "$count scan flops do not fit $scan_chains chains of $scan_chain_limit"
}
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row {lindex $flop 2}]
      set flip [expr {!$flip}]
    }
  }

  # Keep a synchroniser's first stage off the end of a chain
  if {[llength $order] > 1 && [string match $scan_avoid_last [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# Join each chain from its scan input port through SI and QN to a buffer
# that drives its scan output port. The buffer takes the place of the
# constant that the RTL tied the port to.
set tie_net [$block findNet scan_tie_low]
set constants {}
set buffer_master [[ord::get_db] findMaster $scan_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port_net [[$block findBTerm "$scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend constants [$iterm getInst]
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  # Place the buffer halfway between the last flop and the port
  lassign [[lindex $chains $chain end] getLocation] flop_x flop_y
  set pin_box [[lindex [[$block findBTerm "$scan_out\[$chain\]"] getBPins] 0] getBBox]
  $buffer setLocation [expr {($flop_x + [$pin_box xMin]) / 2}] [expr {($flop_y + [$pin_box yMin]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "Scan: chain $chain has [llength [lindex $chains $chain]] flops"
}

# Remove the ties and buffers that held the scan outputs and SI constant,
# each once nothing else uses its output
lappend constants [[lindex [$tie_net getITerms] 0] getInst]
set removed 0
while {[llength $constants]} {
  set inst [lindex $constants 0]
  set constants [lrange $constants 1 end]
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      set used [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
    } else {
      lappend inputs $net
    }
  }
  if {$used} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $constants [$iterm getInst]] < 0} {
        lappend constants [$iterm getInst]
      }
    }
  }
}
puts "Scan: $removed constant drivers removed"
