# Test ports

# Scan chain 47 is the register port's chain on reg_clk. Every other chain is on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_in "test_scan_in\[$chain\]"
    lappend core_scan_out "test_scan_out\[$chain\]"
}
# The flow's own mode launches test_scan_enable from its shift clock instead, where that
# clock exists
set core_test_controls {}
if {![info exists shift_outside]} {
    set core_test_controls test_scan_enable
}
set test_core_inputs [get_ports [concat $core_scan_in $core_test_controls]]
set test_core_outputs [get_ports [concat $core_scan_out test_bist_done test_bist_fail]]
set test_reg_inputs [get_ports {test_scan_in[47]}]
set test_reg_outputs [get_ports {test_scan_out[47]}]

# budgets
set test_core_budget [expr {$port_share * $core_period}]
set test_reg_budget [expr {$port_share * 10000.0}]
set_input_delay {*}$core_outside -max $test_core_budget $test_core_inputs
set_input_delay {*}$core_outside -min 0.0 $test_core_inputs
set_output_delay {*}$core_outside -max $test_core_budget $test_core_outputs
set_output_delay {*}$core_outside -min 0.0 $test_core_outputs
set_input_delay {*}$reg_outside -max $test_reg_budget $test_reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $test_reg_inputs
set_output_delay {*}$reg_outside -max $test_reg_budget $test_reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $test_reg_outputs

# test_mode is asynchronous and synchronised to clk, where its rise starts a BIST run. Bound it
# to one core period beyond its port budget, and drop its hold check, which the synchroniser
# makes meaningless.
set_input_delay {*}$core_outside -max $test_core_budget [get_ports test_mode]
set_input_delay {*}$core_outside -min 0.0 [get_ports test_mode]
set_max_delay -ignore_clock_latency [expr {$test_core_budget + 1176.0}] -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# The partitions' test_mode pins are test_mode & (test_scan_enable | granted). granted rises once
# the block has drained and falls two to three cycles after test_mode does, through its
# synchroniser, and the readies stay low while it is high, so a fall of the port reaches the
# partitions at least two cycles before any request can. Bound the port's paths through those pins
# to two core periods beyond its budget. The bench checks the premise, that no bank reads or drains
# within three cycles of a change of its test_mode (tb/lds_test_mode_checks.sv, make
# test-mode-idle).
set_max_delay -ignore_clock_latency [expr {$test_core_budget + 2 * 1176.0}] -from [get_ports test_mode] \
    -through [get_pins u_partition_*/test_mode]
