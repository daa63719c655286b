# Register port

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay {*}$reg_outside -max 4000.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# reg_rst_n is asserted asynchronously and reaches only its two-flop synchroniser on reg_clk.
# Bound it to one core period beyond its port budget, and drop its hold check, which the
# synchroniser makes meaningless.
set_input_delay {*}$reg_outside -max 4000.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 5176.0 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Four-phase handshake between reg_clk and clk
set crossing_bound 1176.0
set request_sync [get_pins u_reg_file.u_sync.first_stage_reg/D]
set ack_sync [get_pins u_reg_front.u_ack_sync.first_stage_reg/D]
set access_word [get_cells {access_write_reg access_address[*]_reg access_data[*]_reg}]
set read_word [get_cells {read_data[*]_reg}]

# request_level and ack_level each reach the other clock only through a two-flop synchroniser.
# Bound each strobe to one core period and drop its hold check, which the synchroniser makes
# meaningless.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $ack_sync
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# The access word is loaded in the reg_clk edge that raises request_level and is not loaded
# again until ack_level has come back. The read word is loaded in the clk edge that raises
# ack_level and is held until the next access. The receiving side uses a word two edges of its
# own clock after the synchroniser's first stage has taken the strobe, so a word that settles
# within the strobe's bound is always taken settled. Bound each word like the strobes, and drop
# its hold check, which the held value makes meaningless.
set_max_delay -ignore_clock_latency $crossing_bound -from $access_word -to [get_clocks clk]
set_false_path -hold -from $access_word -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from $read_word -to [get_clocks reg_clk]
set_false_path -hold -from $read_word -to [get_clocks reg_clk]
