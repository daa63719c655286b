# Timing views

set lds_top_sdc [file normalize [file join [file dirname [info script]] ..]]
set core_period 1176.0

# Read the clocks without their port drivers, because write_timing_model
# would count the clock port's driving cell into every arc of the view.
# OpenSTA cannot remove a driving cell once it is set, so the command is
# held back while clocks.sdc is read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
source [file join $lds_top_sdc clocks.sdc]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# Leave test_mode and the scan enable free, so that the views keep the arcs
# of every mode and the chip's own case analysis selects the mode.

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set near_budget 410.0
set far_budget 590.0
set port_share 0.35
foreach part {near far reg test reset} {
    source [file join $lds_top_sdc $part.sdc]
}
