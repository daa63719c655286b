# Partition start utilization

# Run from the repository's root:
#   openroad -no_init -no_splash -threads 1 -exit scripts/start_utilization.tcl

# As in the specification, utilization is the area of the standard cells and
# macros over the core's area, taps left out. The core is snapped to the
# placement grid, so 46% is met within 1 point.
set target_pct 46.0
set tolerance_pct 1.0

# The database that placement starts from, which FLOORPLAN_ODB can override
set path [expr {[info exists env(FLOORPLAN_ODB)] ? $env(FLOORPLAN_ODB) : "build/lds_partition/2_floorplan.odb"}]

# Read the floorplan
if {![file readable $path]} {
  puts "START UTILIZATION FAIL: missing database $path"
  exit 1
}
puts "Reading $path"
read_db $path
set block [ord::get_db_block]
if {[$block getName] ne "lds_partition"} {
  puts "START UTILIZATION FAIL: $path holds [$block getName], not lds_partition"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
  puts "START UTILIZATION FAIL: $path has no core area"
  exit 1
}

# Sum the areas of cells, macros and taps
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
# Sum the rows, which are the area left to the placer
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
if {$cells == 0 || $macros == 0 || $row_area <= $tap_area} {
  puts [format "START UTILIZATION FAIL: %s has %d standard cells, %d macros and %.1f um2 of rows" $path $cells $macros $row_area]
  exit 1
}

# Report both figures: the specification's, which is judged, and the placer's
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placer [expr {100.0 * $cell_area / ($row_area - $tap_area)}]
puts [format "INFO  core %.1f um2, %d cells %.1f um2, %d macros %.1f um2, taps %.1f um2" \
  $core_area $cells $cell_area $macros $macro_area $tap_area]
puts [format "INFO  cells over the rows' area less taps: %.1f%% of %.1f um2" $placer [expr {$row_area - $tap_area}]]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  puts [format "FAIL  start utilization %.1f%% (%.0f%% within %.0f point)" $utilization $target_pct $tolerance_pct]
  puts "START UTILIZATION FAIL"
  exit 1
}
puts [format "PASS  start utilization %.1f%% (%.0f%% within %.0f point)" $utilization $target_pct $tolerance_pct]
puts "START UTILIZATION PASS"
