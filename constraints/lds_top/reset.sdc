# Core reset

# rst_n is asserted asynchronously and synchronised to clk. Bound it to one core period beyond its
# port budget, and drop its hold check, which the synchroniser makes meaningless.
set reset_budget [expr {$port_share * $core_period}]
set_input_delay {*}$core_outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {$reset_budget + 1176.0}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
