# Timing views

# Leave out the input drivers, because write_timing_model would count the
# driving cell into every arc of the view. Leave test_mode and the scan
# enable free, so that the views keep their arcs and the top's own case
# analysis selects the mode.
set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc
source $constraints/derates.sdc
source $constraints/loads.sdc
source /opt/signoff/sdc.tcl
source $constraints/offer.sdc
source $constraints/return.sdc
source $constraints/control.sdc
source $constraints/test.sdc
source $constraints/test_control.sdc
