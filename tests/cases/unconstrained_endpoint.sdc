# Functional mode without the return budgets

set constraints constraints/lds_partition
source $constraints/clocks_func.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_enable]
source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/loads.sdc
source /opt/signoff/sdc.tcl
source $constraints/offer.sdc
source $constraints/control.sdc
source $constraints/test.sdc
