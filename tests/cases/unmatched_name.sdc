# Functional mode with a misspelt port

source constraints/lds_partition/func.sdc
set_input_delay -clock clk -max 400 [get_ports priority_fxed]
