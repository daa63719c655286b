# Synthesis

yosys -import
source flow/lib/views.tcl
file mkdir $build/reports

# Find the hardened levels among the macros, those without a kit LEF
set hardened {}
foreach macro $macro_cells {
  if {![file exists $platform/lef/$macro.lef]} {
    lappend hardened $macro
  }
}

# Read cells and kit macros as black boxes. A hardened level's Liberty is
# left out, so that the level synthesises before its views exist.
set liberty [liberty_files SS]
foreach macro $hardened {
  set liberty [lsearch -all -inline -exact -not $liberty [macro_view $macro lib SS]]
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty

# Read the RTL, each hardened level as a black box with its RTL's ports. Read
# in full, its RTL would replace the Liberty black box and be flattened in.
set black_boxes {}
foreach macro $hardened {
  lappend black_boxes --blackboxed-module $macro
}
# A level that places some modules as units keeps them whole, so that ABC
# leaves their structure as the RTL gives it
if {[info exists keep_modules]} {
  read_slang --top $design --best-effort-hierarchy {*}$black_boxes {*}[design_sources]
  foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 $module
  }
} else {
  read_slang --top $design {*}$black_boxes {*}[design_sources]
}
hierarchy -check -top $design

# Unset the parameters that the black box instances carry, every localparam
# of the level's RTL among them, which the netlist readers of OpenROAD and
# OpenSTA refuse
foreach macro $hardened {
  tee -q -o $build/reports/${macro}_parameters.txt dump t:$macro
  set channel [open $build/reports/${macro}_parameters.txt]
  set text [read $channel]
  close $channel
  set parameters {}
  foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend parameters -unset $name
  }
  if {[llength $parameters]} {
    setparam {*}$parameters t:$macro
  }
}

# Elaborate and optimise flat, so that ABC sees whole pipeline stages
synth -top $design -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the register it holds
yosys rename -wire -suffix _reg t:*DFF*

# Keep the clock gates that the RTL instantiates
setattr -set keep 1 t:ICG*

# Map flops to the one flop that has a scan twin
set flop_liberty [lsearch -inline -glob $liberty *SEQ_[lindex $flavours 0]VT_SS*]
set flop_dont_use {}
foreach cell {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_liberty {*}$flop_dont_use
opt
setundef -zero

# Map logic for delay at the clock period
set constraint_file $build/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_[lindex $flavours 0]"
puts $channel "set_load 3.9"
close $channel
set logic_dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_R *_SRAM} {
  lappend logic_dont_use -dont_use $cell
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
abc -D $clock_period -constr $constraint_file {*}$liberty_args {*}$logic_dont_use \
  -script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_[lindex $flavours 0] A Y
check -assert -mapped

# Count cells
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
tee -q -o $build/reports/synth_stat.json stat -json {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Summarise the cell count
set summary [dict create cells 0 standard_cells 0 flops 0 clock_gates 0 macros 0 slvt_cells 0 standard_area 0.0 macro_area 0.0]
set channel [open $build/reports/synth_stat.txt]
set text [read $channel]
close $channel

# With kept modules, count only the totals over the hierarchy
set totals [string first "=== design hierarchy ===" $text]
if {$totals >= 0} {
  set text [string range $text $totals end]
}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area cell]} continue
  if {$cell in $hardened} {
    dict incr summary cells $count
    dict incr summary macros $count
    continue
  }
  if {![string is double -strict $area] || ![string match *_ASAP7_* $cell] && $cell ni $macro_cells} continue
  dict incr summary cells $count
  if {$cell in $macro_cells} {
    dict incr summary macros $count
    dict set summary macro_area [expr {[dict get $summary macro_area] + $area}]
    continue
  }
  dict incr summary standard_cells $count
  dict set summary standard_area [expr {[dict get $summary standard_area] + $area}]
  if {[string match DFF* $cell]} { dict incr summary flops $count }
  if {[string match ICG* $cell]} { dict incr summary clock_gates $count }
  if {[string match *_SL $cell]} { dict incr summary slvt_cells $count }
}
if {[dict get $summary cells] == 0} {
  error "no cell lines found in $build/reports/synth_stat.txt"
}
set channel [open $build/reports/synth_cells.txt w]
dict for {key value} $summary {
  puts $channel [format "%-16s %s" $key $value]
}
puts $channel [format "%-16s %.1f" slvt_percent [expr {100.0 * [dict get $summary slvt_cells] / [dict get $summary standard_cells]}]]
close $channel
puts "Synthesis: [dict get $summary cells] cells, [dict get $summary flops] flops, [dict get $summary macros] macros"
