# Floorplan with cells missing, for the start utilization check

# Remove every fourth standard cell, which takes about 7% of the core's area out
read_db $env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set index 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[incr index] % 4 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed cells"
write_db $env(BAD_ODB)
