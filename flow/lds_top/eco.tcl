# Top ECO

# Repair slew and capacitance, then setup, then hold with the margin for
# flat timing, on the extracted parasitics. The global route's own
# repair_design left five pins over the slow corner's 320 ps slew limit on
# its estimate (run record Top global routing, d3117e1), so the routed
# database gets a round of its own ahead of timing repair.
proc eco_changes {} {
  global hold_margin hold_buffer_percent
  repair_design -verbose
  repair_timing -setup -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
}
