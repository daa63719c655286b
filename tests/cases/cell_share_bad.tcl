# Partition just over the SLVT limit, for the cell share check

# Swap LVT logic cells to their SLVT twins until 29% of the logic cells are SLVT
read_db $env(PLACED_ODB)
set db [ord::get_db]
set insts [[ord::get_db_block] getInsts]
set cells 0
set slvt 0
foreach inst $insts {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set target [expr {int(ceil(0.29 * $cells))}]
foreach inst $insts {
  if {$slvt >= $target} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name]} continue
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "SLVT cells: $slvt of $cells"
write_db $env(BAD_ODB)
