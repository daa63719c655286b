# Memory BIST mode

set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

# Hold test_mode high, because the tester keeps it high while BIST runs
set_case_analysis 1 [get_ports test_mode]

# Hold scan enable low, because BIST runs the functional clock and logic
# without shifting
set_case_analysis 0 [get_ports test_scan_enable]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/loads.sdc

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
source $constraints/offer.sdc
source $constraints/return.sdc
source $constraints/control.sdc
source $constraints/test.sdc
