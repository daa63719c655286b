# Scan ports

set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]

# Budget scan data at 50% of the period each way. The top passes it between
# its own test pins, budgeted at 40% outside, and the partition's scan ports,
# so the top's wire to this edge gets the remaining 10%.
set scan_inputs [get_ports {test_scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {test_scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
