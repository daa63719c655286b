# Top scan chain stitching

package require json::write

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flops into their clock domains. Placement may have resized them, so take
# every drive strength and flavour of the scan cell.
set scan_family [regsub {x[0-9p]+_.*$} $scan_cell "*"]
set domains {}
foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_groups $root]} {
        error "scan flop [$inst getName] is clocked from '$root', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $inst]
}

# Cut each domain into vertical strips of equal count, one chain each. A chain climbs the
# west half of its strip and comes back down the east half in 5 um bands, so that both of
# its ends lie near the south edge, where the scan ports are.
set band [expr {5 * $dbu}]
set chains {}
dict for {clock range} $scan_groups {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set flops [lsort -integer -index 0 [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]]
    if {[llength $flops] > $count * $scan_chain_limit} {
        error "[llength $flops] $clock scan flops do not fit $count chains of $scan_chain_limit"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $flops [expr {$chain * [llength $flops] / $count}] \
            [expr {($chain + 1) * [llength $flops] / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order {}
        foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
            set rows {}
            foreach flop $part {
                dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set keys [lreverse $keys]
            }
            set flip 0
            foreach key $keys {
                set row [lsort -integer -index 0 [dict get $rows $key]]
                if {$flip} {
                    set row [lreverse $row]
                }
                lappend order {*}[lmap flop $row {lindex $flop 2}]
                set flip [expr {!$flip}]
            }
        }

        # Keep a synchroniser's first stage off the end of a chain
        if {[llength $order] > 1 && [string match $scan_avoid_last [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
        lappend chains [list [expr {$first + $chain}] $clock $order]
    }
}

# Remove the tie cell and the buffers that drove a scan output port's constant, back from the
# port's old net, each once nothing reads its output any longer
proc release_constant {net} {
    while {$net ne "NULL"} {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            return
        }
        odb::dbNet_destroy $net
        set net "NULL"
        foreach inst $drivers {
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set net [[$inst findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                continue
            }
            odb::dbInst_destroy $inst
        }
    }
}

# Give a port a net of its own
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 1 && ![llength [$net getITerms]]} {
        return $net
    }
    if {$net ne "NULL"} {
        $bterm disconnect
        release_constant $net
    }
    set net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $net
    return $net
}

# Join each chain from its scan input port through SI and QN to a buffer that drives its
# scan output port. The output port leaves the constant that the RTL tied it to.
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set records {}
foreach chain $chains {
    lassign $chain port clock order
    set net [port_net "$scan_in\[$port\]"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [port_net "$scan_out\[$port\]"]
    lappend records [json::write object port $port clock [json::write string $clock] length [llength $order]]
    puts "Scan: chain $port on $clock has [llength $order] flops"
}

# Remove the SI tie, which nothing uses now
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            error "[[$iterm getInst] getName] still takes the scan tie"
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

set channel [open $build/scan_chains.json w]
puts $channel [json::write array {*}$records]
close $channel
