# Detailed routing

source flow/lib/views.tcl
source flow/lib/fill.tcl
source flow/$level/clock.tcl

read_db $build/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Fill the rows ahead of detailed routing, so that the router sees the
# decaps' metal
fill_rows

# Route in detail
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build/5_2_route.odb
