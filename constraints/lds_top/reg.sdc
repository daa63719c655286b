# Register port

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay {*}$reg_outside -max 4000.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# reg_rst_n is asserted asynchronously and synchronised to reg_clk. Bound it to one core period
# beyond its port budget, and drop its hold check, which the synchroniser makes meaningless.
set_input_delay {*}$reg_outside -max 4000.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 5176.0 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The four-phase handshake synchronises the request into clk and the acknowledge into reg_clk,
# and holds address, write data and read data until the other side has seen the handshake.
# Bound every crossing to one core period, so that a held word settles before its strobe leaves
# the two-flop synchroniser, and drop the hold check, which that makes meaningless.
set_max_delay -ignore_clock_latency 1176.0 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176.0 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
