# Package bumps

# Bumps lie on a 50 um pitch in a VDD/VSS checkerboard, centred on the die, with every pad
# (16 um square) inside it.
set bump_pitch 50.0
set bump_size 16.0

# Return the bump array as {name net x y} rows
proc bump_sites {} {
    global bump_pitch bump_size
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set columns [expr {int(floor(($width - $bump_size) / $bump_pitch)) + 1}]
    set rows [expr {int(floor(($height - $bump_size) / $bump_pitch)) + 1}]
    set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
    set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            set x [format %.3f [expr {$x0 + $column * $bump_pitch}]]
            set y [format %.3f [expr {$y0 + $row * $bump_pitch}]]
            lappend sites [list bump_${row}_$column $net $x $y]
        }
    }
    return $sites
}

# Return the net's M9 wires under a pad as {x0 y0 x1 y1} boxes, clipped to the pad
proc pad_wires {net x y} {
    global bump_size
    set half [expr {$bump_size / 2}]
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x0 [expr {max([ord::dbu_to_microns [$wire xMin]], $x - $half)}]
            set x1 [expr {min([ord::dbu_to_microns [$wire xMax]], $x + $half)}]
            set y0 [expr {max([ord::dbu_to_microns [$wire yMin]], $y - $half)}]
            set y1 [expr {min([ord::dbu_to_microns [$wire yMax]], $y + $half)}]
            if {$x1 - $x0 > 0.1 && $y1 - $y0 > 0.1} {
                lappend boxes [list $x0 $y0 $x1 $y1]
            }
        }
    }
    return $boxes
}

# Write the bump table, the feed points under each pad and a supply pin on each pad's wires
proc write_bumps {folder} {
    set table [open $folder/bumps.csv w]
    puts $table "name,net,x_um,y_um"
    set sources [open $folder/power_sources.toml w]
    puts $sources "# Feed points under the bumps: layer, x and y in um on the net's M9 straps"
    puts $sources "\[power\]"
    set points {VDD {} VSS {}}
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M9]
    foreach site [bump_sites] {
        lassign $site name net x y
        puts $table "$name,$net,$x,$y"
        set boxes [pad_wires $net $x $y]
        if {![llength $boxes]} {
            error "bump $name at $x $y has no $net strap on M9 under its pad"
        }
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create [$block findNet $net] $net]
            $bterm setIoType INOUT
            $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer {*}[lmap value $box {ord::microns_to_dbu $value}]
            $pin setPlacementStatus FIRM
            # feed points down the middle of the strap, every 4 um of the pad
            set middle [format %.3f [expr {($x0 + $x1) / 2}]]
            for {set along [expr {$y0 + 2.0}]} {$along < $y1 - 1.0} {set along [expr {$along + 4.0}]} {
                dict lappend points $net [list M9 $middle [format %.3f $along]]
            }
        }
    }
    close $table
    foreach net {VDD VSS} {
        set rows [lmap point [dict get $points $net] {format {["%s", %s, %s]} {*}$point}]
        puts $sources "sources.$net = \[\n    [join $rows ",\n    "]\n\]"
    }
    close $sources
    puts "bumps: [llength [bump_sites]] bumps, [llength [dict get $points VDD]] VDD and\
        [llength [dict get $points VSS]] VSS feed points"
}
