# Functional mode

set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

# Hold test_mode low, because the tester keeps it low outside test and the
# SRAM enables' test gating is then out of every functional path
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable low, because functional operation never shifts: every
# scan flop takes its functional data and every clock gate its enable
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
