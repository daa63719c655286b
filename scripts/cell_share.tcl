# SLVT share of the cells

# Run from the repository's root:
#   openroad -no_init -no_splash -threads 1 -exit scripts/cell_share.tcl

set slvt_limit_pct 28.0
set partition_count 8

# Final databases, which PARTITION_ODB and TOP_ODB can override
set levels [list \
  lds_partition [expr {[info exists env(PARTITION_ODB)] ? $env(PARTITION_ODB) : "build/lds_partition/6_final.odb"}] \
  lds_top [expr {[info exists env(TOP_ODB)] ? $env(TOP_ODB) : "build/lds_top/6_final.odb"}]]
set failures 0

proc check {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# Count the logic cells and the SLVT ones in each level's database. Taps,
# fillers and decaps have no signal pin and are left out, because they carry
# no logic and the fill takes the flavour of its neighbours.
set counts {}
dict for {level path} $levels {
  if {![file readable $path]} {
    puts "CELL SHARE FAIL: missing database $path"
    exit 1
  }
  puts "Reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "CELL SHARE FAIL: $path holds no design"
    exit 1
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    puts "CELL SHARE FAIL: $path holds [$block getName], not $level"
    exit 1
  }
  set cells 0
  set slvt 0
  set physical 0
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      incr physical
      continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      puts "CELL SHARE FAIL: [$inst getName] is a [$master getName], of no ASAP7 flavour"
      exit 1
    }
    dict incr flavours $flavour
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  if {$cells == 0} {
    puts "CELL SHARE FAIL: $path has no logic cells"
    exit 1
  }
  dict set counts $level [list $cells $slvt]
  puts [format "INFO  %s: %d logic cells by flavour {%s}, %d taps, fillers and decaps left out" \
    $level $cells $flavours $physical]
  check [expr {100.0 * $slvt / $cells <= $slvt_limit_pct}] \
    [format "%s: SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $level $slvt $cells [expr {100.0 * $slvt / $cells}] $slvt_limit_pct]
}

# Judge the whole design, which holds 8 partitions
lassign [dict get $counts lds_partition] partition_cells partition_slvt
lassign [dict get $counts lds_top] top_cells top_slvt
set cells [expr {$partition_count * $partition_cells + $top_cells}]
set slvt [expr {$partition_count * $partition_slvt + $top_slvt}]
check [expr {100.0 * $slvt / $cells <= $slvt_limit_pct}] \
  [format "whole design: SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] $slvt_limit_pct]

if {$failures} {
  puts "CELL SHARE FAIL: $failures failed"
  exit 1
}
puts "CELL SHARE PASS"
