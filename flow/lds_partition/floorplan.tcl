# Partition floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]

# Measure the cell and macro area, scan flops included
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
if {[llength $macros] != 8} {
  error "expected 8 SRAMs, found [llength $macros]"
}

# Size the core for 46% utilization of cells and macros together, square
# unless the macro row needs more width. The width is a multiple of 0.432 um,
# which is on the site, M3 and M5 grids.
set utilization 0.46
set margin [expr {4 * $row_height}]
set channel [expr {8 * $dbu}]
set bank_width [expr {2 * $macro_width + $channel}]
set width_step 432
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max(sqrt($core_target), 4 * $bank_width)}]
set core_width [expr {int(ceil($core_width / $width_step)) * $width_step}]
set core_height [expr {int(ceil($core_target / $core_width / $row_height)) * $row_height}]

# Grow the height by whole rows until the SRAM row can sit flush with the
# north edge: on a row, with its M4 pins on the M4 tracks (origin on a
# multiple of 48 nm), and less than a row below the edge
set m4_pitch 48
while 1 {
  set top [expr {$margin + $core_height - $macro_height}]
  set macro_y [expr {$margin + (($top - $margin) / $row_height) * $row_height}]
  while {$macro_y % $m4_pitch} {
    incr macro_y -$row_height
  }
  if {$top - $macro_y < $row_height} break
  incr core_height $row_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$macro_area / double($dbu * $dbu)}] \
  [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
    [expr {($margin + $core_width) / double($dbu)}] [expr {($margin + $core_height) / double($dbu)}]]
source $platform/openRoad/make_tracks.tcl

# Place the SRAMs in one row along the north edge, two to a bank in name
# order, banks spread evenly with the outer SRAMs flush with the core edges.
# The west SRAM of a bank is mirrored so that both face their pins into the
# bank's channel.
set macros [lsort -dictionary [lmap inst $macros {$inst getName}]]
set core_right [expr {$margin + $core_width}]
set bank_pitch [expr {($core_width - $bank_width) / 3.0}]
for {set bank 0} {$bank < 4} {incr bank} {
  set west_x [expr {$margin + int(round($bank * $bank_pitch / $site_width)) * $site_width}]
  set east_x [expr {$west_x + $macro_width + $channel}]
  set east_x [expr {$margin + int(round(($east_x - $margin) / double($site_width))) * $site_width}]
  set east_x [expr {min($east_x, $margin + (($core_right - $macro_width - $margin) / $site_width) * $site_width)}]
  set west [lindex $macros [expr {2 * $bank}]]
  set east [lindex $macros [expr {2 * $bank + 1}]]
  place_macro -macro_name $west -location [list [expr {$west_x / double($dbu)}] [expr {$macro_y / double($dbu)}]] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr {$east_x / double($dbu)}] [expr {$macro_y / double($dbu)}]] -orientation R0 -exact
}

# Keep cells 1.08 um from the SRAMs' sides and 2.16 um from their south
# edge, and drop rows too short to hold a tap and some logic, such as those
# between back-to-back SRAMs of neighbouring banks
cut_rows -halo_width_x 1.08 -halo_width_y 2.16 -row_min_width 5.4

# Place pins along the south edge, facing the spine, in lane order. A bus
# whose width is a multiple of 16 carries one slice per lane. Lanes 0 to 7
# go west of the shared pins and lanes 8 to 15 east of them.
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name [$bterm getIoType]]
  } else {
    dict lappend buses $name [list 0 $name [$bterm getIoType]]
  }
}
set lanes [lrepeat 16 {}]
set shared {}
foreach bus [lsort [dict keys $buses]] {
  set bits [lsort -integer -index 0 [dict get $buses $bus]]
  set width [llength $bits]
  if {$width % 16} {
    foreach bit $bits {
      lappend shared [lindex $bit 1]
    }
    continue
  }
  foreach bit $bits {
    set lane [expr {[lindex $bit 0] / ($width / 16)}]
    lset lanes $lane [concat [lindex $lanes $lane] [list [lindex $bit 1]]]
  }
}
set order [concat {*}[lrange $lanes 0 7] $shared {*}[lrange $lanes 8 15]]

# Space the pins evenly over the core's width, alternating M3 and M5, each
# on the nearest track of its layer
set pin_layers {M3 M5}
set track_offset {M3 9 M5 12}
set track_pitch {M3 36 M5 48}
set pin_size {M3 {0.018 0.2} M5 {0.024 0.2}}
set pin_step [expr {double($core_width) / [llength $order]}]
utl::suppress_message PPL 70
set index 0
foreach name $order {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set x [expr {$margin + ($index + 0.5) * $pin_step}]
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  set x [expr {$offset + int(round(($x - $offset) / $pitch)) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] 0] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
  incr index
}

# Reserve a third of the M6 tracks for the top, in four equal bands, each
# in the middle of a quarter of the height. The bands are symmetric about
# the middle, so they stay in place on a mirrored copy.
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitch]
set band_height [expr {int(round($die_height / 12.0 / $m6_pitch)) * $m6_pitch}]
for {set band 0} {$band < 4} {incr band} {
  set middle [expr {($band + 0.5) * $die_height / 4.0}]
  set low [expr {int(round($middle - $band_height / 2.0))}]
  odb::dbObstruction_create $block $m6 0 $low $die_width [expr {$low + $band_height}]
}
