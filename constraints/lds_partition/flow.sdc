# Flow mode

# Leave test_mode and the scan enable free, because with either held
# constant placement neither buffers the scan enable's net to every scan
# flop and clock gate nor repairs it, and the shift paths go unrepaired
set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc
source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/loads.sdc

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
source $constraints/offer.sdc
source $constraints/return.sdc
source $constraints/control.sdc
source $constraints/test.sdc
source $constraints/test_control.sdc
