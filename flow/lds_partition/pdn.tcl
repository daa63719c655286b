# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps over the whole core, and M6 straps as the
# partition's supply pins for the top's M7
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Run the M6 straps only between the top's reserved bands, at the same
# pitch and offset in every gap, so that an M7 strap of the top meets the
# same pattern at every offset
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set gaps {}
set low [$core yMin]
foreach band [lsort -integer -index 0 $bands] {
  lappend gaps [list $low [lindex $band 0]]
  set low [lindex $band 1]
}
lappend gaps [list $low [$core yMax]]

# Centre whole VDD and VSS pairs in each gap, 0.5 um clear of the bands
set strap_pitch 5.4
set strap_pair [expr {2 * 0.288 + 0.096}]
foreach gap $gaps {
  lassign $gap low high
  set height [expr {(min($high, [$core yMax]) - max($low, [$core yMin])) / double($dbu)}]
  set straps [expr {int(floor(($height - 1.0 - $strap_pair) / $strap_pitch)) + 1}]
  if {$straps < 1} continue
  set used [expr {($straps - 1) * $strap_pitch + $strap_pair}]
  set offset [expr {(max($low, [$core yMin]) - [$core yMin]) / double($dbu) + ($height - $used) / 2.0}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset $offset -number_of_straps $straps
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cells -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
