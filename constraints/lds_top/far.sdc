# Far-unit link

set far_inputs [get_ports -filter "direction == input" far_*]
set far_outputs [get_ports -filter "direction == output" far_*]

set_input_delay {*}$core_outside -max $far_budget $far_inputs
set_input_delay {*}$core_outside -min 0.0 $far_inputs
set_output_delay {*}$core_outside -max $far_budget $far_outputs
set_output_delay {*}$core_outside -min 0.0 $far_outputs
