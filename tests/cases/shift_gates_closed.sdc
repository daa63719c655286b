# Scan shift mode without the clock gates' SE held at 0

set lds_top_sdc constraints/lds_top
set core_period 10000.0
source [file join $lds_top_sdc clocks.sdc]

# The tester holds test_mode high through scan test.
set_case_analysis 1 [get_ports test_mode]

# Scan shift is on, so every scan flop takes the chain's previous flop.
set_case_analysis 1 [get_ports test_scan_enable]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set port_share 0.40
set near_budget [expr {$port_share * $core_period}]
set far_budget [expr {$port_share * $core_period}]
foreach part {near far reg test reset} {
    source [file join $lds_top_sdc $part.sdc]
}
