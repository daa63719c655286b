# Damaged inputs for the flow's checks

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/wires.tcl
set case $::env(CASE)
puts "Case: $case on $::env(PLACED_ODB)"

foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set first [$block findInst [lindex $macros 0]]
set second [$block findInst [lindex $macros 1]]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED

switch $case {
  unconstrained_endpoint {
    read_constraints tests/cases/unconstrained_endpoint.sdc
    check_constraints func
  }
  unmatched_name {
    read_constraints tests/cases/unmatched_name.sdc
  }

  macro_overlap {
    # Lay the second SRAM over the first
    $second setLocation {*}[$first getLocation]
    check_macros
  }

  macro_off_grid {
    # Move the first SRAM 10 nm off the site grid
    lassign [$first getLocation] x y
    $first setLocation [expr {$x + 10}] $y
    check_macros
  }

  macro_outside {
    # Push the first SRAM past the core's east edge
    lassign [$first getLocation] x y
    $first setLocation [expr {[$core xMax] - [[$first getMaster] getWidth] / 2}] $y
    check_macros
  }

  macro_orientation {
    # Flip the first SRAM upside down in place
    $first setOrient MX
    check_macros
  }

  supply_pin {
    # Take the first logic cell off VDD
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
          puts "Case: [$inst getName]/[[$iterm getMTerm] getName] disconnected"
          $iterm disconnect
        }
      }
      break
    }
    check_supplies
  }

  supply_grid {
    # Remove the VSS straps above M2
    set net [$block findNet VSS]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] in {M5 M6}} {
          odb::dbSBox_destroy $wire
        }
      }
    }
    check_supplies
  }

  unrouted_net {
    # The placed database stands for a routed one whose wires were taken
    # off: none of its signal nets has a wire
    check_signal_wires
  }

  route_markers {
    # Two markers left by a route that was allowed none
    check_route_markers tests/cases/route_markers.rpt 0
  }

  default {
    error "unknown case $case"
  }
}
puts "Case: $case was not caught"
