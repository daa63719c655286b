# Scan shift mode

set lds_top_sdc [file dirname [info script]]
set core_period 10000.0
source [file join $lds_top_sdc clocks.sdc]

# The tester holds test_mode high through scan test.
set_case_analysis 1 [get_ports test_mode]

# Scan shift is on, so every scan flop takes the chain's previous flop.
set_case_analysis 1 [get_ports test_scan_enable]

# Hold every clock gate's SE at 0. With SE at 1 from the port, the timer
# passes no clock edge through a gate and leaves every register behind it
# unclocked; with SE at 0 the gate's enable pin decides, so every gated
# register's scan hop is timed. No gate is closed by this: its enable is
# left free.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == SE"]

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
