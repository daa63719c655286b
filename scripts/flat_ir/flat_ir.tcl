# Flat static IR drop from the bumps

set top_odb $::env(FLAT_IR_TOP)
set partition_odb $::env(FLAT_IR_PARTITION)
set power_folder $::env(FLAT_IR_POWER)
set share_folder $::env(FLAT_IR_SHARE)
set out $::env(FLAT_IR_OUT)
set bumps $::env(FLAT_IR_BUMPS)
set scale [expr {[info exists ::env(FLAT_IR_SCALE)] ? $::env(FLAT_IR_SCALE) : 1.25}]
set sram_mw [expr {[info exists ::env(FLAT_IR_SRAM_MW)] ? $::env(FLAT_IR_SRAM_MW) : 1.6}]
set limit_pct [expr {[info exists ::env(FLAT_IR_LIMIT_PCT)] ? $::env(FLAT_IR_LIMIT_PCT) : 3.0}]
set partition_master lds_partition
set sram_master fakeram7_256x32
file mkdir $out

foreach path [list $top_odb $partition_odb $bumps $power_folder/top.tsv] {
  if {![file exists $path]} {
    error "flat_ir: $path is missing"
  }
}

# Supply from the typical corner's Liberty. The Liberty is not loaded: with it, the drop
# analysis adds the timer's own estimate to the power that this script gives each instance.
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
set channel [open $liberty rb]
zlib push gunzip $channel
set header [read $channel 8000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header - supply]} {
  error "flat_ir: no nom_voltage in $liberty"
}
puts "flat_ir: supply $supply V from the typical Liberty"

# Top database and the partition's own database beside it
read_db $top_odb
set db [ord::get_db]
set block [ord::get_db_block]
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $partition_odb
set partition_block [[$partition_db getChip] getBlock]
if {[$partition_block getName] ne $partition_master} {
  error "flat_ir: $partition_odb holds [$partition_block getName], not $partition_master"
}

# Stop when the top was placed with an abstract of another size, or the partition's die
# does not start at the origin that the abstract assumes
set partition_die [$partition_block getDieArea]
set abstract [$db findMaster $partition_master]
if {$abstract eq "NULL" || [$abstract getWidth] != [$partition_die dx] || [$abstract getHeight] != [$partition_die dy]
    || [$partition_die xMin] != 0 || [$partition_die yMin] != 0} {
  error "flat_ir: the top's $partition_master abstract does not match the die of $partition_odb"
}

# Orientations as flips of x and y; a partition may only be mirrored, never turned
set flips {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}}
proc orientation {fx fy} {
  global flips
  dict for {name flip} $flips {
    if {$flip eq [list $fx $fy]} {
      return $name
    }
  }
}
proc flip_of {orient} {
  global flips
  if {![dict exists $flips $orient]} {
    error "flat_ir: orientation $orient is neither a mirror nor R0"
  }
  return [dict get $flips $orient]
}

# Map a partition box to the top: mirror about the placement origin, then shift
proc place_box {placement x0 y0 x1 y1} {
  lassign $placement ox oy fx fy
  set xa [expr {$ox + $fx * $x0}]
  set xb [expr {$ox + $fx * $x1}]
  set ya [expr {$oy + $fy * $y0}]
  set yb [expr {$oy + $fy * $y1}]
  return [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
}

# Copy the partition's block vias into the top once, under their own names
proc top_via {via} {
  global block copied_vias
  set name "partition_[$via getName]"
  if {[dict exists $copied_vias $name]} {
    return [dict get $copied_vias $name]
  }
  set copy [odb::dbVia_create $block $name]
  if {[$via hasParams]} {
    $copy setViaParams [$via getViaParams]
  } else {
    foreach box [$via getBoxes] {
      odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set copied_vias $name $copy
  return $copy
}
set copied_vias {}

# Find the placements, then replace each partition by its cells and grid wires
set placements {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set origin [$inst getOrigin]
    dict set placements [$inst getName] [list {*}$origin {*}[flip_of [$inst getOrient]]]
  }
}
if {[dict size $placements] != 8} {
  error "flat_ir: [dict size $placements] placements of $partition_master in $top_odb, expected 8"
}
dict for {name placement} $placements {
  set started [clock milliseconds]
  lassign $placement - - fx fy
  odb::dbInst_destroy [$block findInst $name]

  # Place each cell of the partition
  foreach cell [$partition_block getInsts] {
    set master [$db findMaster [[$cell getMaster] getName]]
    if {$master eq "NULL"} {
      error "flat_ir: master [[$cell getMaster] getName] of the partition is unknown at the top"
    }
    set copy [odb::dbInst_create $block $master "$name/[$cell getName]"]
    lassign [flip_of [$cell getOrient]] cx cy
    $copy setOrient [orientation [expr {$fx * $cx}] [expr {$fy * $cy}]]
    set box [$cell getBBox]
    set placed [place_box $placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $copy setLocation [lindex $placed 0] [lindex $placed 1]
    $copy setPlacementStatus FIRM
  }

  # Copy the grid wires and vias onto the top's supply nets. A via is placed unmirrored, which
  # is exact because each via array of the partition's grid is symmetric about its origin.
  set shapes 0
  foreach net_name {VDD VSS} {
    set top_net [$block findNet $net_name]
    foreach swire [[$partition_block findNet $net_name] getSWires] {
      set copy [odb::dbSWire_create $top_net ROUTED]
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          } else {
            set via [top_via $via]
          }
          lassign [$wire getViaXY] vx vy
          lassign [place_box $placement $vx $vy $vx $vy] x y
          odb::dbSBox_create $copy $via $x $y [$wire getWireShapeType]
        } else {
          set placed [place_box $placement [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          odb::dbSBox_create $copy [$wire getTechLayer] {*}$placed [$wire getWireShapeType]
        }
        incr shapes
      }
    }
  }
  puts "flat_ir: $name flattened, [llength [$partition_block getInsts]] cells and $shapes grid shapes\
    in [expr {([clock milliseconds] - $started) / 1000.0}] s"
}
global_connect

# Instance power at the workload, scaled, with the specification's power for each enabled SRAM
array set no_keys {}
set scene [sta::parse_scene_or_default no_keys]
proc read_power {path prefix} {
  global block scale sram_mw sram_master scene
  set channel [open $path]
  gets $channel
  set count 0
  set logic 0.0
  set srams 0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name watts
    set inst [$block findInst $prefix$name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] eq $sram_master} {
      set watts [expr {$sram_mw * 1e-3}]
      incr srams
    } else {
      set logic [expr {$logic + $watts}]
    }
    psm::set_inst_power $inst $scene [expr {$scale * $watts}]
    incr count
  }
  close $channel
  return [list $count $logic $srams]
}
set total_logic 0.0
set total_srams 0
set powered 0
set power_files [dict create top {top.tsv {}}]
dict for {name placement} $placements {
  dict set power_files $name [list $name.tsv $name/]
}
dict for {name power_file} $power_files {
  lassign $power_file file prefix
  if {![file exists $power_folder/$file]} {
    error "flat_ir: $power_folder/$file is missing"
  }
  lassign [read_power $power_folder/$file $prefix] count logic srams
  puts [format "flat_ir: %-14s %6d instances, logic %.2f mW, %d SRAMs at workload" $name $count \
    [expr {$logic * 1e3}] $srams]
  incr powered $count
  set total_logic [expr {$total_logic + $logic}]
  incr total_srams $srams
}
set expected [llength [$block getInsts]]
if {$powered != $expected} {
  error "flat_ir: power for $powered of $expected instances"
}
set total_mw [expr {$scale * ($total_logic * 1e3 + $total_srams * $sram_mw)}]
puts [format "flat_ir: %d SRAMs at %.2f mW, logic %.2f mW, analysed at %.2f x: %.2f mW, %.1f mA" $total_srams \
  $sram_mw [expr {$total_logic * 1e3}] $scale $total_mw [expr {$total_mw / $supply}]]

# Feed each rail at its bumps only, on the straps under each pad. The bump pins in the database
# are not used as sources: the drop analysis then holds every M9 strap that a pin touches at
# the supply over its whole length, which hides the drop along M9.
set bump_size [expr {[info exists ::env(FLAT_IR_BUMP_SIZE)] ? $::env(FLAT_IR_BUMP_SIZE) : 16.0}]
set sources {VDD {} VSS {}}
set channel [open $bumps]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] - net x y
  if {[dict exists $sources $net]} {
    dict lappend sources $net [list $x $y]
  }
}
close $channel

# Check each rail's grid, then solve it
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {![llength [dict get $sources $net]]} {
    error "flat_ir: $bumps has no $net bump"
  }
  set channel [open $out/$net.vsrc w]
  foreach site [dict get $sources $net] {
    puts $channel [join [list {*}$site $bump_size $volts] ,]
  }
  close $channel
  puts "flat_ir: $net fed at [llength [dict get $sources $net]] bumps of $bump_size um"
  check_power_grid -net $net -error_file $out/$net.grid.rpt
  set started [clock seconds]
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.ir.rpt
  puts "flat_ir: $net solved in [expr {[clock seconds] - $started}] s"
}

# Worst drop of each placement and of the top's own cells
set placement_names [list top {*}[dict keys $placements]]
set worst {}
foreach net {VDD VSS} {
  foreach name $placement_names {
    dict set worst $net $name {0.0 "" "" "" ""}
  }
  set channel [open $out/$net.voltage.csv]
  gets $channel
  set rows 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst_name - layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set name [lindex [split $inst_name /] 0]
    if {![dict exists $placements $name]} {
      set name top
    }
    if {$drop > [lindex [dict get $worst $net $name] 0]} {
      dict set worst $net $name [list $drop $inst_name $layer $x $y]
    }
    incr rows
  }
  close $channel
  if {$rows != $expected} {
    error "flat_ir: $out/$net.voltage.csv has $rows instances, expected $expected"
  }
}

# Split a partition's worst drop in two. The partition's share is the drop of the same cell
# in the partition solved alone with that placement's power, fed at its pins; the top's share
# is the rest, the drop from the bumps to those pins.
proc partition_drop {name net inst_name} {
  global share_folder supply
  set file $share_folder/$name.$net.voltage.csv
  if {![file exists $file]} {
    error "flat_ir: $file is missing"
  }
  set cell [string range $inst_name [string length $name/] end]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 0] eq $cell} {
      close $channel
      set volts [lindex $fields end]
      return [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    }
  }
  close $channel
  error "flat_ir: $cell is not in $file"
}

# Report each placement and rail against the limit
set table [open $out/flat_ir.csv w]
puts $table "placement,rail,drop_mv,drop_pct,x_um,y_um,layer,instance,partition_mv,partition_pct,top_mv,top_pct,result"
puts [format "%-14s %-4s %8s %7s %9s %9s %-5s %12s %6s %6s %6s  %s" placement rail "drop mV" "drop %" "x um" "y um" \
  layer "partition mV" % "top mV" % result]
set failures 0
foreach name $placement_names {
  foreach net {VDD VSS} {
    lassign [dict get $worst $net $name] drop inst_name layer x y
    set own [expr {$name eq "top" ? 0.0 : [partition_drop $name $net $inst_name]}]
    set pct [expr {100.0 * $drop / $supply}]
    set result PASS
    if {$pct > $limit_pct} {
      set result FAIL
      incr failures
    }
    set fields [list [format %.2f [expr {$drop * 1e3}]] [format %.3f $pct] $x $y $layer \
      [format %.2f [expr {$own * 1e3}]] [format %.3f [expr {100.0 * $own / $supply}]] \
      [format %.2f [expr {($drop - $own) * 1e3}]] [format %.3f [expr {100.0 * ($drop - $own) / $supply}]]]
    puts $table [join [list $name $net {*}[lrange $fields 0 4] "\"$inst_name\"" {*}[lrange $fields 5 end] $result] ,]
    puts [format "%-14s %-4s %8s %7s %9s %9s %-5s %12s %6s %6s %6s  %s  %s" $name $net {*}$fields $result $inst_name]
  }
}
close $table
puts "flat_ir: results in $out/flat_ir.csv, limit $limit_pct% of $supply V on each rail"
if {$failures} {
  puts "FLAT IR FAIL: $failures of [expr {2 * [llength $placement_names]}] placements and rails above $limit_pct%"
  exit 1
}
puts "FLAT IR PASS: every placement within $limit_pct% on VDD and VSS"
