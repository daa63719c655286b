# Memory BIST mode

set lds_top_sdc [file dirname [info script]]
set core_period 1176.0
source [file join $lds_top_sdc clocks.sdc]

# test_mode stays free, because its rise starts a run; test.sdc bounds it.

# Scan shift is off during BIST.
set_case_analysis 0 [get_ports test_scan_enable]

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
