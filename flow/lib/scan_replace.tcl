# Scan flop replacement

# Replace each flop by its scan twin under the same name, because dbInst
# swapMaster refuses masters with different pins. SE goes to the scan enable,
# and SI is tied low until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set enable_net [[$block findBTerm $scan_enable] getNet]
set scan_tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_low 0]] scan_tie]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$scan_tie findITerm [lindex $tie_low 1]] connect $scan_tie_net
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $flop_cell} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect $scan_tie_net
}
puts "Scan: [llength $flops] flops replaced by $scan_cell"
