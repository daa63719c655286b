# Timing reports

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/${stage}_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# Summarise slack, area and cell flavours
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [list \
  mode $main_mode \
  setup_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
  cells $cells \
  cell_area_um2 [format %.1f [expr {$cell_area / double($dbu * $dbu)}]] \
  slvt_percent [format %.1f [expr {100.0 * $slvt / $cells}]]]
set channel [open $reports/${stage}_summary.txt w]
foreach {key value} $summary {
  puts $channel [format "%-22s %s" $key $value]
  puts [format "Timing: %-22s %s" $key $value]
}
close $channel
