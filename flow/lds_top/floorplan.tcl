# Top floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Snap a length up or down to a grid
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the partitions and their size
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lds_partition"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
    error "expected 8 instances of lds_partition, found [llength $partitions]"
}
set partition_master [[ord::get_db] findMaster lds_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Partitions sit on 0.432 um in x, where the site and the M3 and M5 tracks of their pins meet
set site_width 0.054
set row_height 0.27
set column_grid 0.432
set column_width [snap_up 20.0 $column_grid]
set partition_pitch [snap_up [expr {$partition_width + 6.0}] $column_grid]
set channel [expr {$partition_pitch - $partition_width}]

# Rows of the spine and the edge channels. The spine is 52 um high, not the
# plan's 40: at 40 um the global route left 150 to 160 overflows on the
# east-west layers between the middle columns after 20 passes, and spread
# the clock arrivals to 762 ps; at 52 um a probe routed without overflow
# after 2 passes (run record "Top global routing on the ECO'd partition
# views").
set edge_channel [snap_up 6.0 $row_height]
set spine_height [snap_up 52.0 $row_height]
set south_y $edge_channel
set spine_low [snap_up [expr {$south_y + $partition_height}] $row_height]
set spine_high [expr {$spine_low + $spine_height}]
set north_y $spine_high

# Die from its parts
set east_column_x [expr {$column_width + 3 * $partition_pitch + $partition_width}]
set die_width [snap_up [expr {$east_column_x + $column_width}] $column_grid]
set die_height [snap_up [expr {$north_y + $partition_height + $edge_channel}] $row_height]
puts [format "floorplan: partition %.3f x %.3f um, columns %.3f, channels %.3f, spine %.3f" \
    $partition_width $partition_height $column_width $channel $spine_height]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Keep the outer rows' rails inside the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Place north partitions R0 and south partitions MX, pins facing the spine
foreach name $partitions {
    regexp {(\d+)$} $name -> index
    set column [expr {$index % 4}]
    set x [expr {$column_width + $column * $partition_pitch}]
    set inst [$block findInst $name]
    if {$index < 4} {
        $inst setOrient R0
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $north_y]
    } else {
        $inst setOrient MX
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $south_y]
    }
    $inst setPlacementStatus FIRM
}

# Read back where each partition landed
proc inst_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set west_edge [lindex [inst_box [lindex $partitions 0]] 0]
set east_edge [lindex [inst_box [lindex $partitions 3]] 2]

# Find the clock channel, between the two middle partitions of the south row, where clk and rst_n
# enter on their way to the spine
lassign [inst_box [lindex $partitions 5]] - - clock_channel_west
lassign [inst_box [lindex $partitions 6]] clock_channel_east
set centre [expr {($clock_channel_west + $clock_channel_east) / 2}]

# Keep rows only in the columns, the spine, the clock channel and the south edge channel, clear
# of the partitions by a halo of two sites and one row. The south edge channel holds the port
# buffers of the south pins and the repeaters of their wires to the columns, which the detailed
# placer would otherwise move far from their wires.
set halo_x 0.108
set halo_y 0.27
set regions [list \
    [list 0 0 [expr {$west_edge - $halo_x}] $die_height] \
    [list [expr {$east_edge + $halo_x}] 0 $die_width $die_height] \
    [list 0 [expr {$spine_low + $halo_y}] $die_width [expr {$spine_high - $halo_y}]] \
    [list [expr {$clock_channel_west + $halo_x}] 0 [expr {$clock_channel_east - $halo_x}] \
        [expr {$spine_low + $halo_y}]] \
    [list 0 0 $die_width [expr {$south_y - $halo_y}]]]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    set spans {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {$low >= $y0 - 1e-3 && $high <= $y1 + 1e-3} {
            lappend spans [list $x0 $x1]
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    foreach span $merged {
        set start [expr {int(ceil([ord::microns_to_dbu [lindex $span 0]] / double($site_dbu)))}]
        set end [expr {int(floor([ord::microns_to_dbu [lindex $span 1]] / double($site_dbu)))}]
        if {$end - $start < 10} {
            continue
        }
        odb::dbRow_create $block ${name}_$row_count $site [expr {$start * $site_dbu}] [$box yMin] \
            $orient HORIZONTAL [expr {$end - $start}] $site_dbu
        incr row_count
    }
}
puts "floorplan: $row_count rows in the columns, the spine, the clock channel and the south edge channel"

# Order a unit port by lane, lanes 0-3 south of the spine, controls at the spine, lanes 4-7 north
proc unit_pin_order {prefix} {
    set widths {req_lane_valid 1 req_addr 16 req_data 32 req_be 4 req_op 2 rsp_data 32}
    set lanes {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set pins {}
        dict for {name width} $widths {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend pins "${prefix}_$name\[[expr {$lane * $width + $bit}]\]"
            }
        }
        lappend lanes $pins
    }
    set controls [list ${prefix}_req_valid ${prefix}_req_ready ${prefix}_rsp_valid \
        ${prefix}_bar_valid ${prefix}_bar_ready]
    foreach {name width} {bar_slot 4 bar_count 6 bar_release 16} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend controls "${prefix}_$name\[$bit\]"
        }
    }
    return [concat {*}[lrange $lanes 0 3] $controls {*}[lrange $lanes 4 7]]
}

# Snap a coordinate onto a layer's track grid
proc on_track {value layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "y"} {
        set origin [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
        set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    } else {
        set origin [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
        set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    }
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Spread pins along an edge, alternating between two layers
proc spread_pins {pins edge from to layers} {
    global die_width die_height
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west { set location [list 0 [on_track $along $layer y]] }
            east { set location [list $die_width [on_track $along $layer y]] }
            south { set location [list [on_track $along $layer x] 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Place the near port on the west edge and the far link on the east edge
spread_pins [unit_pin_order near] west 1.0 [expr {$die_height - 1.0}] {M4 M6}
spread_pins [unit_pin_order far] east 1.0 [expr {$die_height - 1.0}] {M4 M6}

# Place clk and rst_n at the south centre, the register port west of them and test east
set register_pins {reg_clk reg_rst_n reg_req reg_ack reg_write}
foreach {name width} {reg_addr 4 reg_wdata 32 reg_rdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend register_pins "$name\[$bit\]"
    }
}
set test_pins {test_mode test_scan_enable test_bist_done test_bist_fail}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend test_pins "test_scan_in\[$bit\]" "test_scan_out\[$bit\]"
}
set pin_step 0.576
set register_west [expr {$centre - 4.0 - [llength $register_pins] * $pin_step}]
set test_east [expr {$centre + 4.0 + [llength $test_pins] * $pin_step}]
spread_pins {clk rst_n} south [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5}
spread_pins $register_pins south $register_west [expr {$centre - 4.0}] {M5}
spread_pins $test_pins south [expr {$centre + 4.0}] $test_east {M5}

# Every port must be placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the die edge"
    }
}
