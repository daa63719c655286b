# Platform views and level setup

package require json

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/setup.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L

# Keep repair off the weak and hold cells that the platform bars, and off
# flops, latches and clock gates, which only the RTL and scan place
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Macros may stand in any unrotated orientation unless the level plans fewer
if {![info exists macro_orientations]} {
  set macro_orientations {R0 MX MY R180}
}

# Liberty of one corner (SS, TT or FF), cells of every flavour first
proc liberty_files {corner} {
  global lib_dir flavours macro_cells
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  set files {}
  foreach flavour $flavours {
    dict for {group date} $dates {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macro_cells {
    lappend files [macro_view $macro lib $corner]
  }
  return $files
}

# Cell LEF of every flavour, then the macros
proc lef_files {} {
  global platform tech_lef flavours macro_cells
  set files [list $tech_lef]
  foreach flavour $flavours {
    lappend files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_cells {
    lappend files [macro_view $macro lef]
  }
  return $files
}

# A kit macro lies in the platform; a hardened level in its own abstract folder
proc macro_view {macro kind {corner SS}} {
  global platform lib_dir
  if {[file exists $platform/lef/$macro.lef]} {
    return [expr {$kind eq "lef" ? "$platform/lef/$macro.lef" : "$lib_dir/$macro.lib"}]
  }
  set folder build/$macro/abstract
  return [expr {$kind eq "lef" ? "$folder/$macro.lef" : "$folder/${macro}_$corner.lib"}]
}

# RTL file list and top from the level's design description
proc design_sources {} {
  global design
  set path designs/$design.json
  if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set path $::env(DESIGN_JSON)
  }
  set channel [open $path]
  set description [json::json2dict [read $channel]]
  close $channel
  if {[dict get $description top] ne $design} {
    error "$path names top [dict get $description top], not $design"
  }
  return [dict get $description files]
}
