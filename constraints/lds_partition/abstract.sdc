# Functional mode for the timing views

# Leave out the input drivers, because write_timing_model would count the
# driving cell into every arc of the view
set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

# Hold test_mode low, as in functional mode
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable low, as in functional mode
set_case_analysis 0 [get_ports test_scan_enable]

source $constraints/derates.sdc
source $constraints/loads.sdc
source /opt/signoff/sdc.tcl
source $constraints/offer.sdc
source $constraints/return.sdc
source $constraints/control.sdc
source $constraints/test.sdc
