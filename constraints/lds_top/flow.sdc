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

# test_scan_enable changes only while the tester runs both clocks at the 10 ns shift period, and
# func and bist hold it low. Give its paths into the core domain 8 core periods (9.4 ns), so that
# repair buffers the net for slew and load and does not chase the core period on it.
set_multicycle_path -setup 8 -from [get_ports test_scan_enable] -to [get_clocks clk]
set_multicycle_path -hold 7 -from [get_ports test_scan_enable] -to [get_clocks clk]

# Its reg_clk loads are timed from clk, with which reg_clk has no common period in this session,
# so the timer finds a window of a few picoseconds. Move their capture one reg_clk period (10 ns)
# later, for the same reason.
set_multicycle_path -setup -end 2 -from [get_ports test_scan_enable] -to [get_clocks reg_clk]
set_multicycle_path -hold -end 1 -from [get_ports test_scan_enable] -to [get_clocks reg_clk]
