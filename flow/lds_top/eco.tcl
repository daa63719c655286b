# Top ECO

# Repair setup, then hold with the margin for flat timing, on the extracted
# parasitics
proc eco_changes {} {
  global hold_margin hold_buffer_percent
  repair_timing -setup -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
}
