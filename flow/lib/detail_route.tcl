# Detailed routing

source flow/lib/views.tcl
source flow/lib/fill.tcl
source flow/$level/clock.tcl

read_db $build/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Fill the rows ahead of detailed routing, so that the router sees the
# decaps' metal
fill_rows

# Route in detail, stopping after a bounded number of passes, so that a
# level that does not converge still reaches the ECO and final stages with
# its violations reported. The partition routes clean in eight. The top's
# seventh and eighth passes both left 60, and its ninth grew the router
# past the machine's 47 GB at 14 threads, which killed it before it wrote
# anything (run record Top detailed routing). The router counts its last
# pass from zero, so seven ends after the eighth.
set route_passes 7
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_passes -verbose 1
write_db $build/5_2_route.odb
