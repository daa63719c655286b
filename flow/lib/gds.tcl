# GDS merge

source flow/lib/views.tcl

# Write the layer technology with LEF paths from the DEF's folder, because
# klayout finds them from there and a wrong path only drops the vias
set lyt $build/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $lyt --lef-files {*}[lmap file [lef_files] {file normalize $file}] --reference-dir $build \
  --use-relative-paths >@ stdout 2>@ stderr

# Merge the cells' and hardened levels' GDS into the routed DEF. The kit's
# SRAMs have no GDS and stay empty cells.
set streams {}
foreach flavour $flavours {
  lappend streams $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach macro $macro_cells {
  if {![file exists $platform/lef/$macro.lef]} {
    lappend streams build/$macro/6_final.gds
  }
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def -rd in_files=[join $streams] \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "GDS: $build/6_final.gds"
