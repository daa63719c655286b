# Flow constraints

# The flow places and repairs against functional mode with test_mode and test_scan_enable
# free. Held constant, as the sign-off modes hold them, they would hide the scan enable net
# from repair and the shift paths from hold repair.
set lds_top_sdc [file dirname [info script]]
set core_period 1176.0
source [file join $lds_top_sdc clocks.sdc]

# Scan shift clock
# test_scan_enable switches only in scan shift, where clk runs at 10 ns, and the functional modes
# hold it low. A second clock on the clk pin at the shift period launches the enable, so that its
# paths are timed at that period and still get hold repair. The two clocks are physically
# exclusive, since the pin carries one of them at a time. The tree builder stops on a second
# clock on its root (CTS-0114), so a session that builds the tree creates this clock only once
# the tree is built, and until then times the enable against clk.
if {![info exists ::shift_clock_after_tree] || ([info exists ::clock_tree_built] && $::clock_tree_built)} {
    create_clock -name clk_shift -period 10000.0 -add [get_ports clk]
    set_clock_uncertainty -setup 35.0 [get_clocks clk_shift]
    set_clock_uncertainty -hold 8.0 [get_clocks clk_shift]
    set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks clk_shift]
}

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set near_budget 410.0
set far_budget 590.0
set port_share 0.35

# Launch the enable from clk_shift, which test.sdc then leaves out of clk's budget
if {[llength [get_clocks -quiet clk_shift]]} {
    set shift_outside [at_mean_arrival clk_shift]
    set_input_delay {*}$shift_outside -max [expr {0.40 * 10000.0}] [get_ports test_scan_enable]
    set_input_delay {*}$shift_outside -min 0.0 [get_ports test_scan_enable]
}
foreach part {near far reg test reset} {
    source [file join $lds_top_sdc $part.sdc]
}

# Bound the register port's handshake against clk_shift as reg.sdc bounds it against clk, since
# clk_shift stands on the same pins. Left out, the held words' paths to clk_shift fail hold by up
# to 369 ps.
if {[llength [get_clocks -quiet clk_shift]]} {
    set_max_delay -ignore_clock_latency $crossing_bound -from $access_word -to [get_clocks clk_shift]
    set_false_path -hold -from $access_word -to [get_clocks clk_shift]
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_shift] -to $ack_sync
    set_false_path -hold -from [get_clocks clk_shift] -to $ack_sync
}
