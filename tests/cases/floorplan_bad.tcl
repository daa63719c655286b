# Damaged floorplan for the floorplan check

# Read the placed partition and break four targets
read_db $env(PLACED_ODB)
set block [ord::get_db_block]

# Turn the first SRAM away from its bank's channel
set sram [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]] 0]
set sram [$block findInst $sram]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus LOCKED

# Move one pin to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm "offer_valid\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $width}] \
  [expr {[$die xMax] / 2 + $width}] [$die yMax]

# Drop one reserved M6 band
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

# Remove the M5 straps of both supplies
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

write_db $env(BAD_ODB)
