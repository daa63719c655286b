# Test mode and scan enable

set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]

# Budget both like the control inputs. Only the flow's own mode and the
# timing views leave them free; every sign-off mode holds them by case
# analysis.
set test_controls [get_ports {test_mode test_scan_enable}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $test_controls
set_input_delay {*}$outside -min 0 $test_controls
