#!/usr/bin/env tclsh
# Top synthesis file list

# The top is synthesised with the partition as a black box from its Liberty, so the file
# list keeps only the modules that the top reaches without entering lds_partition.
package require json
package require json::write

set design designs/lds_top.json
set output [lindex $argv 0]
set black_boxes {lds_partition}

set channel [open $design]
set description [json::json2dict [read $channel]]
close $channel

# Map each module to its file and the modules it instantiates
set files {}
set children {}
foreach file [dict get $description files] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {- module} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        dict set files $module $file
        set used {}
        foreach {- child} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\(|u_\w+\s*\()} $text] {
            lappend used $child
        }
        dict set children $module [lsort -unique $used]
    }
}

# Walk down from the top
set keep {}
set queue [list [dict get $description top]]
while {[llength $queue]} {
    set module [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$module in $black_boxes || ![dict exists $files $module]} {
        continue
    }
    set file [dict get $files $module]
    if {$file ni $keep} {
        lappend keep $file
    }
    foreach child [dict get $children $module] {
        lappend queue $child
    }
}
set kept [lmap file [dict get $description files] {expr {$file in $keep ? $file : [continue]}}]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [json::write object top [json::write string [dict get $description top]] \
    files [json::write array {*}[lmap file $kept {json::write string $file}]]]
close $channel
puts "synth_design: [llength $kept] of [llength [dict get $description files]] files, without $black_boxes"
