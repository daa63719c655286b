# Grant and read data outputs

set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]

# Budget the returns at 45% of the period outside. The grant and return
# registers drive straight to the pins, and the top's grant and merge
# registers can be up to 500 um away: about 25 ps per 50 um of buffered
# M6 wire, plus the OR merge of the eight partitions, takes that 45% with
# the top's tree skew. The partition keeps 55% for clock to output and the
# wire from its registers to the pins.
set return_outputs [get_ports {grant[*] rdata[*]}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs
