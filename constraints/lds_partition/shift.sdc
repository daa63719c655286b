# Scan shift mode

set constraints [file dirname [info script]]
source $constraints/clocks_shift.sdc

# Hold test_mode high, because the tester raises it before scan and keeps
# it high, which holds every SRAM enable low
set_case_analysis 1 [get_ports test_mode]

# Hold scan enable high, because shift mode is defined by it: every scan
# flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_scan_enable]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/loads.sdc

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
source $constraints/offer.sdc
source $constraints/return.sdc
source $constraints/control.sdc
source $constraints/test.sdc
