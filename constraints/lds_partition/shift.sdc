# Scan shift mode

set constraints [file dirname [info script]]
source $constraints/clocks_shift.sdc

# Hold test_mode high, because the tester raises it before scan and keeps
# it high, which holds every SRAM enable low
set_case_analysis 1 [get_ports test_mode]

# Hold scan enable high, because shift mode is defined by it: every scan
# flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_scan_enable]

# Hold every clock gate's SE at 0. With SE at 1 from the port, the timer
# passes no clock edge through a gate and leaves every register behind it
# unclocked; with SE at 0 the gate's enable pin decides, so every gated
# register's scan hop is timed. No gate is closed by this: its enable is
# left free.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == SE"]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/loads.sdc

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
source $constraints/offer.sdc
source $constraints/return.sdc
source $constraints/control.sdc
source $constraints/test.sdc
