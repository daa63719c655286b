# Offer inputs

set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]

# Budget the offer at 40% of the period outside. The top's offer register
# in the spine launches each lane to all eight partitions, up to about 250 um
# of spine and channel away: clock to output about 60 ps, a fanout tree and
# repeaters about 250 ps, and the rest for the top's own tree skew. The
# partition keeps 60% for the offer decode in front of its input register
# (bank match, store groups, merged byte enables and the hazard row compare)
# and that register's setup.
set offer_inputs [get_ports {offer_valid[*] offer_addr[*] offer_data[*] offer_be[*] offer_op[*] offer_tag[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $offer_inputs
set_input_delay {*}$outside -min 0 $offer_inputs
