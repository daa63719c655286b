# Routed ECO

source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/fill.tcl
source flow/lib/wires.tcl
source flow/lib/eco_repair.tcl
source flow/$level/clock.tcl

# Hold buffers that repair may add, in percent of the level's instances,
# unless the level sets its own budget
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

read_corner_views

# Read each hardened block's early view as the minimum library, so that the
# hold repair sees the block's early clock-to-output arcs. Its late view
# gives the late arc for both sides, up to 17.8 ps late at SS on the
# partition's outputs (run record Early timing views).
foreach macro $macro_cells {
  set folder build/$macro/abstract
  if {![file exists $folder/$macro.lef]} continue
  foreach corner {SS FF} {
    set view $folder/${macro}_${corner}_early.lib
    if {![file exists $view]} {
      error "ECO: no early view $view"
    }
    read_liberty -corner $corner -min $view
  }
}
read_db $build/5_2_route.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
set constraints_first [expr {[info exists constraints_before_parasitics] && $constraints_before_parasitics}]
if {$constraints_first} {
  read_constraints $constraints/$main_mode.sdc
}

# Read the routed level's extraction into each corner, and then the
# constraints, so that the port delays' reference register is chosen on the
# extraction, as sign-off chooses it
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
if {!$constraints_first} {
  read_constraints $constraints/$main_mode.sdc
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
if {[info exists route_cover_layer]} {
  set_routing_layers -signal $min_routing_layer-$route_cover_layer -clock $clock_min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $route_cover_layer 1.0
}
report_corners 5_3_eco_before

# A master's footprint: its size, every pin shape and every obstruction.
# Flavours of one cell share it, so a swap between them keeps the wires.
proc master_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}
set footprints {}
proc footprint_of {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    dict set footprints $name [master_footprint $master]
  }
  return [dict get $footprints $name]
}

# The detailed route's last markers, each as its layer, box in microns and
# the nets it names. The top's route stopped with 60 markers that its last
# two passes did not clear (run record Top detailed routing).
proc eco_markers {report} {
  if {![file exists $report]} {
    error "ECO: no marker file $report from the detailed route"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  set pattern {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  foreach {-> sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
    lappend markers [list $layer $x1 $y1 $x2 $y2 $nets]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "ECO: [regexp -all {violation type:} $text] markers in $report, [llength $markers] of them read"
  }
  return $markers
}
set markers [eco_markers $build/reports/5_2_route_drc.rpt]
set marker_names {}
foreach marker $markers {
  lappend marker_names {*}[lindex $marker 5]
}
set marker_names [lsort -unique $marker_names]

# Record where each cell stands
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [list {*}[$inst getLocation] [footprint_of [$inst getMaster]]]
}

# The level's file names its repairs in eco_repairs, in this order:
# block_clock (each hardened block's clock chain brought to the other
# blocks' offset from the whole design's mean by its buffers' flavour),
# port_clock (clock leaves whose port registers arrive early against the
# whole design's mean delayed by buffers), channel (nets with one load
# over the slew target buffered again, through a channel where a block
# lies between the ends), vt_swap (LVT to SLVT on the setup paths at SS,
# keeping every footprint, and with eco_swap_registers 1 the paths'
# registers as well),
# slew (the pins over their slew limit, by the steps in eco_slew_steps:
# swap, the drivers' SLVT flavour; size, a larger drive; wide, the nets of
# the pins still over given twice the width and spacing and routed again;
# never a new buffer), design (slew, capacitance and fanout),
# setup with the level's eco_setup_flags, and hold with the level's
# margin and buffer budget
set eco_repairs {}
set eco_setup_target 5.0
set eco_swap_rounds 6
set eco_swap_registers 0
set eco_slew_rounds 3
set eco_slew_steps {swap size}
set eco_setup_flags {}
source flow/$level/eco.tcl
foreach repair $eco_repairs {
  if {$repair ni {block_clock port_clock channel vt_swap slew design setup hold}} {
    error "ECO: unknown repair $repair in eco_repairs"
  }
}
foreach step $eco_slew_steps {
  if {$step ni {swap size wide}} {
    error "ECO: unknown slew step $step in eco_slew_steps"
  }
}

# A level may leave the detailed route's last markers as they are, so that
# the stage routes nothing when its changes keep every footprint
set kept_markers 0
if {[info exists eco_route_markers] && !$eco_route_markers} {
  puts "ECO: the level leaves the detailed route's [llength $markers] markers as they are"
  set kept_markers [llength $markers]
  set markers {}
  set marker_names {}
}

# Swap ahead of the incremental route's marks, because the global router
# takes the wires off every net of a cell whose master changes while it
# marks, and no detailed route follows for them: the partition's first swap
# of 283 cells inside the marks left 654 nets without wires.
if {"block_clock" in $eco_repairs} {
  eco_aim_blocks $eco_block_window
}
if {"vt_swap" in $eco_repairs} {
  eco_swap_vt $eco_setup_target $eco_swap_rounds $eco_swap_registers
}
if {"slew" in $eco_repairs && "swap" in $eco_slew_steps} {
  eco_fix_slew swap $eco_slew_rounds
}

# Repair with new and resized cells
remove_fillers
global_route -start_incremental
if {"port_clock" in $eco_repairs} {
  eco_aim_port_leaves $eco_port_window $eco_port_cell $eco_port_steps
}
if {"channel" in $eco_repairs} {
  eco_channel_nets $eco_channel_target $eco_channel_step $eco_channel_cell $eco_channel_slack \
    $eco_channel_scan
}
if {"slew" in $eco_repairs && "size" in $eco_slew_steps} {
  eco_fix_slew size $eco_slew_rounds
}
if {"design" in $eco_repairs} {
  repair_design -verbose
}
if {"setup" in $eco_repairs} {
  repair_timing -setup -repair_tns 100 {*}$eco_setup_flags -verbose
}
# Repair times the nets that it changes on the placement estimate and the
# others on the route's extraction. On the partition a hold repair to the
# 10 ps margin read +10.0 ps at FF here and +6.4 ps once extracted.
if {"hold" in $eco_repairs} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
}
# Widen last, on the nets as the other repairs leave them
set wide_nets {}
if {"slew" in $eco_repairs && "wide" in $eco_slew_steps} {
  set wide_nets [eco_widen_slew_nets]
}
eco_report_slack "repair"

# Legalize the new and resized cells alone, with every other cell locked
# in place meanwhile. Left free, legalization moved 342 other cells around
# the 111 cells of a hold repair on the partition, and 864 nets lost their
# wires instead of 221.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 2] ne [footprint_of [$inst getMaster]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
fill_rows

# Take the wires off every net of a new or moved cell, or of one whose new
# master has another footprint, so that the router routes them afresh
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [footprint_of [$inst getMaster]]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}

foreach net $wide_nets {
  dict set touched [$net getName] $net
}

# A supply's small shapes near a marker on a lower layer: the vias from M2
# to M7 and their pads, within a strap's width across and a rail's width
# along the row, never a rail, a strap or the rail's own vias
proc stack_shapes {block supply x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left [expr {round(($x1 - 0.6) * $dbu)}]
  set right [expr {round(($x2 + 0.6) * $dbu)}]
  set bottom [expr {round(($y1 - 0.1) * $dbu)}]
  set top [expr {round(($y2 + 0.1) * $dbu)}]
  set shapes {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
      if {[$box getDX] > $dbu || [$box getDY] > $dbu} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M2 M3 M4 M5 M6} && ([$box isVia] || $layer ne "M2")} {
        lappend shapes $box
      }
    }
  }
  return $shapes
}

# Take out the grid's via stack under each marker on M3 to M6 that pairs a
# signal with a supply. The top's grid climbs from every row's rail to each
# M7 strap with two cuts a level, whose 0.37 um pads on M3 close ten
# tracks, and in the crowded ends the router found no way round 33 of them
# (run record Top detailed routing). The rail keeps its stacks at the
# other straps, 5.4 um on either side.
proc clear_stacks {block markers} {
  set cleared 0
  foreach marker $markers {
    lassign $marker layer x1 y1 x2 y2 nets
    if {$layer ni {M3 M4 M5 M6}} continue
    foreach supply [lsearch -all -inline -regexp $nets {^(VDD|VSS)$}] {
      set shapes [stack_shapes $block $supply $x1 $y1 $x2 $y2]
      foreach box $shapes {
        odb::dbSBox_destroy $box
      }
      if {[llength $shapes]} {
        incr cleared
      }
    }
  }
  return $cleared
}
puts "ECO: grid via stacks taken out under [clear_stacks $block $markers] markers"

# Keep signals off the top signal layer over a hardened block along each
# strap of this level that ends at the block's edge and that a marker on
# that layer names. A net on such a column must leave the layer in the
# 72 nm between the strap's end and the block, and the top's route
# shorted six nets with the strap ends there (run record Top detailed
# routing).
set guards 0
set tech_layer [[ord::get_db_tech] findLayer $max_routing_layer]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
foreach marker $markers {
  lassign $marker layer x1 y1 x2 y2 nets
  if {$layer ne $max_routing_layer} continue
  foreach supply [lsearch -all -inline -regexp $nets {^(VDD|VSS)$}] {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach strap [$swire getWires] {
        if {[$strap isVia] || [$strap getTechLayer] ne $tech_layer} continue
        if {[$strap xMax] < round($x1 * $dbu) || [$strap xMin] > round($x2 * $dbu)} continue
        if {[$strap yMax] < round(($y1 - 0.05) * $dbu) || [$strap yMin] > round(($y2 + 0.05) * $dbu)} continue
        foreach inst $blocks {
          set box [$inst getBBox]
          if {[$strap xMin] < [$box xMin] || [$strap xMax] > [$box xMax]} continue
          set gap [expr {min(abs([$strap yMin] - [$box yMax]), abs([$strap yMax] - [$box yMin]))}]
          if {$gap > 0.2 * $dbu} continue
          set key [list [$inst getName] [$strap xMin]]
          if {[info exists guarded($key)]} continue
          set guarded($key) 1
          odb::dbObstruction_create $block $tech_layer [$strap xMin] [$box yMin] [$strap xMax] [$box yMax]
          incr guards
        }
      }
    }
  }
}
puts "ECO: $guards strap columns over hardened blocks closed to signals on $max_routing_layer"

# Take the wires off the signal nets that the detailed route's last markers
# named too, so that the ECO's route takes them again from their guides.
# A net that the repairs removed has no wires left to take.
set marker_found 0
foreach name $marker_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
    incr marker_found
  }
}
puts "ECO: [llength $marker_names] nets named by the detailed route's markers, $marker_found of them signal nets still in the database"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
# Let the incremental route finish with some congestion, which the detailed
# router clears: on the partition 926 nets by the crowded pin edge stopped it
# with GRT-0116
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_3_eco_congestion.rpt

# The nets that a router error line names: each word that is a net, or an
# instance and pin whose net it is
proc eco_nets_named {block lines} {
  set nets {}
  foreach line $lines {
    foreach word [regexp -all -inline {[^\s(),]+} $line] {
      set word [string trimright $word .:]
      foreach name [list $word [string map {\\ {}} $word]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
        set cut [string last / $name]
        if {$cut > 0} {
          set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
          if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
              set net [$iterm getNet]
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# Stop the ECO's route after as many passes as the detailed route stage
# takes: on the top, markers that two passes do not clear stay, and the
# router's ninth pass grew past the machine's memory (run record Top
# detailed routing). The router counts its last pass from zero.
set eco_route_passes 7

# Route the touched nets and check. The router can stop on a pin that it
# finds no access point for (DRT-1231), on a net that the ECO did not
# touch; the nets that its error names lose their wires too and the route
# runs again, at most three times. Any other error, or one that names no
# net, stops the stage.
#
# A route that ends with markers runs again, at most twice. The grid's via
# stacks under its markers on M3 to M6 are taken out as above, each new or
# resized cell with a pin on a marker's net within 0.5 um of it moves to
# the nearest free place from one row up, never its old one, and every
# signal net that a marker names or that such a cell touches loses its
# wires. On the top rebuilt on the views of 094c639 the route left 66
# markers, 43 of them within 0.5 um of a new cell's pin on the marker's
# net (40 of those a hold buffer's), mostly on M2. Taking the wires off the
# 75 nets that they named gave the same 66 markers to the nanometre, and so
# did a round that asked 31 such cells to move one row up, 23 of which
# the legalizer put back in their old places (run record Top detailed
# routing, "The ECO's markers on the rebuilt top").
proc move_marker_cells {block before markers} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [expr {round(0.5 * $dbu)}]
  set cells {}
  foreach marker $markers {
    lassign $marker layer x1 y1 x2 y2 nets
    set left [expr {round($x1 * $dbu) - $margin}]
    set right [expr {round($x2 * $dbu) + $margin}]
    set bottom [expr {round($y1 * $dbu) - $margin}]
    set top [expr {round($y2 * $dbu) + $margin}]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {[dict exists $before $inst_name]
            && [lindex [dict get $before $inst_name] 2] eq [footprint_of [$inst getMaster]]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
        dict set cells $inst_name $inst
      }
    }
  }
  if {![dict size $cells]} {
    return {}
  }

  # Legalize the moved cells alone, one row up, with every other cell locked
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # Keep each cell off the place it leaves, since the nearest legal place
  # to one row up is often its own old place
  set blockages {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $height}]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  fill_rows
  return [dict values $cells]
}
set eco_marker_rounds 2
if {[dict size $touched]} {
  # Close the global router's cover layer to the detailed router again
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

  # Take the clock tree's double-spacing rules off the nets that keep their
  # wires while the router runs, and put them back after. Read back from the
  # database, those nets' pin shapes and pin vias stand 18 to 27 nm from the
  # rails and their neighbours, where the rule asks 36: a second route of
  # the unchanged partition counted 377 such M1 and M2 spacing markers that
  # the route stage had passed. A hold repair's route kept them through its
  # second pass and stopped in its third on DRT-1231, at a register pin
  # whose only near markers were these (run record Routed ECO with repair).
  set lifted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $touched [$net getName]]} continue
    $net setNonDefaultRule NULL
    lappend lifted $net $rule
  }
  puts "ECO: double-spacing rules taken off [expr {[llength $lifted] / 2}] clock nets that keep their wires"
  set marker_round 0
  set stops 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1 \
        -droute_end_iter $eco_route_passes
    } message]
    set routed_log [utl::teeStringEnd]
    if {!$failed} {
      set left [eco_markers $build/reports/5_3_eco_drc.rpt]
      if {[llength $left] <= $kept_markers || $marker_round == $eco_marker_rounds} break
      incr marker_round
      set cleared [clear_stacks $block $left]
      set moved [move_marker_cells $block $before $left]
      set names {}
      foreach marker $left {
        lappend names {*}[lindex $marker 5]
      }
      foreach inst $moved {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
          }
        }
      }
      set nets {}
      foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend nets $net
      }
      if {![llength $nets]} break
      foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        # A clock net routed afresh takes its double-spacing rule again
        set at [lsearch -exact $lifted $net]
        if {$at >= 0 && $at % 2 == 0} {
          $net setNonDefaultRule [lindex $lifted [expr {$at + 1}]]
          set lifted [lreplace $lifted $at [expr {$at + 1}]]
        }
      }
      puts "ECO: [llength $left] route markers on attempt $attempt, grid via stacks taken out under $cleared of them, [llength $moved] new cells moved a row up, [llength $nets] nets to route again"
      continue
    }
    incr stops
    if {![string match *DRT-1231* $message] || $stops == 3} {
      error "ECO: detailed route stopped with $message on attempt $attempt"
    }
    set nets [eco_nets_named $block [lsearch -all -inline [split $routed_log \n] {*DRT-1231*}]]
    if {![llength $nets]} {
      error "ECO: detailed route stopped with DRT-1231 and its message names no net"
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO: DRT-1231 on attempt $attempt, [llength $nets] more nets to route again"
  }
  foreach {net rule} $lifted {
    $net setNonDefaultRule $rule
  }

  # Keep a database of a route that ends with markers, for their diagnosis
  if {[llength [eco_markers $build/reports/5_3_eco_drc.rpt]] > $kept_markers} {
    write_db $build/5_3_eco_markers.odb
  }
  check_route_markers $build/reports/5_3_eco_drc.rpt $kept_markers
  eco_report_slack "route"
}
check_placement -verbose
check_supplies

check_signal_wires
write_db $build/5_3_eco.odb
