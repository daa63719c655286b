# Flow constraints

# The flow places and repairs against functional mode with test_mode and test_scan_enable
# free. Held constant, as the sign-off modes hold them, they would hide the scan enable net
# from repair and the shift paths from hold repair.
set lds_top_sdc [file dirname [info script]]
set core_period 1176.0
source [file join $lds_top_sdc clocks.sdc]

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
