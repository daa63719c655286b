# Partition's own drop in each placement

set top_odb $::env(FLAT_IR_TOP)
set partition_odb $::env(FLAT_IR_PARTITION)
set power_folder $::env(FLAT_IR_POWER)
set out $::env(FLAT_IR_SHARE)
set scale [expr {[info exists ::env(FLAT_IR_SCALE)] ? $::env(FLAT_IR_SCALE) : 1.25}]
set sram_mw [expr {[info exists ::env(FLAT_IR_SRAM_MW)] ? $::env(FLAT_IR_SRAM_MW) : 1.6}]
set partition_master lds_partition
set sram_master fakeram7_256x32
file mkdir $out

foreach path [list $top_odb $partition_odb] {
  if {![file exists $path]} {
    error "share: $path is missing"
  }
}

# Supply from the typical corner's Liberty
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
set channel [open $liberty rb]
zlib push gunzip $channel
set header [read $channel 8000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header - supply]} {
  error "share: no nom_voltage in $liberty"
}

# Find the partition's pins in each placement: the V6 arrays that join the top's M7 straps
# to the partition's M6 straps, mapped back into the partition's own coordinates
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $top_odb
set top_block [[$top_db getChip] getBlock]
set units [$top_block getDbUnitsPerMicron]
set flips {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}}
set sites {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] ox oy
  lassign [dict get $flips [$inst getOrient]] fx fy
  foreach net {VDD VSS} {
    set found {}
    foreach swire [[$top_block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] x y
        if {[[$via getBottomLayer] getName] ne "M6" || $x <= [$box xMin] || $x >= [$box xMax]
            || $y <= [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        lappend found [list [expr {double(($x - $ox) * $fx) / $units}] [expr {double(($y - $oy) * $fy) / $units}]]
      }
    }
    if {![llength $found]} {
      error "share: no V6 array of $net over $name in $top_odb"
    }
    dict set sites $name $net $found
  }
}
odb::dbDatabase_destroy $top_db
if {[dict size $sites] != 8} {
  error "share: [dict size $sites] placements of $partition_master in $top_odb, expected 8"
}

# Solve the partition alone for each placement's power, fed at that placement's pins
read_db $partition_odb
set block [ord::get_db_block]
array set no_keys {}
set scene [sta::parse_scene_or_default no_keys]
dict for {name rails} $sites {
  set file $power_folder/$name.tsv
  if {![file exists $file]} {
    error "share: $file is missing"
  }
  set channel [open $file]
  gets $channel
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] inst_name watts
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "share: $inst_name of $file is not in $partition_odb"
    }
    if {[[$inst getMaster] getName] eq $sram_master} {
      set watts [expr {$sram_mw * 1e-3}]
    }
    psm::set_inst_power $inst $scene [expr {$scale * $watts}]
    incr count
  }
  close $channel
  if {$count != [llength [$block getInsts]]} {
    error "share: $file gives power for $count of [llength [$block getInsts]] instances"
  }

  # Feed each rail at a 0.5 um source on M6 for each V6 array (0.544 by 0.288 um)
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set channel [open $out/$name.$net.vsrc w]
    foreach site [dict get $rails $net] {
      puts $channel [join [list {*}$site 0.5 $volts] ,]
    }
    close $channel
    analyze_power_grid -net $net -vsrc $out/$name.$net.vsrc -voltage_file $out/$name.$net.voltage.csv

    # Report the worst drop from the partition's pins
    set worst 0.0
    set channel [open $out/$name.$net.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
      set drop [expr {abs($volts - [lindex [split $line ,] end])}]
      set worst [expr {max($worst, $drop)}]
    }
    close $channel
    puts [format "share: %s %s fed at %d pins, worst drop %.2f mV (%.3f%%)" $name $net \
      [llength [dict get $rails $net]] [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}]]
  }
}
