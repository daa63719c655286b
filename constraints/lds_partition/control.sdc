# Control inputs and status outputs

set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]

# Budget control inputs like the offer. Reset, the priority bits and the
# BIST start come from registers in the spine centre, no farther than the
# offer register. The instance number is tied at the top and registered on
# entry, so the same budget costs it nothing.
set control_inputs [get_ports {rst priority_fixed priority_far bist_start part_id[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Budget status outputs like the returns. They go to the test access
# controller and the reset and BIST collection in the spine centre.
set status_outputs [get_ports {idle bist_busy bist_done bist_fail}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs
