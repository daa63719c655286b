# Near-unit port

set near_inputs [get_ports -filter "direction == input" near_*]
set near_outputs [get_ports -filter "direction == output" near_*]

set_input_delay {*}$core_outside -max $near_budget $near_inputs
set_input_delay {*}$core_outside -min 0.0 $near_inputs
set_output_delay {*}$core_outside -max $near_budget $near_outputs
set_output_delay {*}$core_outside -min 0.0 $near_outputs
