# Top setup

set design lds_top

# cells and macros
set flavours {L SL}
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L
set macro_cells {lds_partition fakeram7_256x32}
set macro_orientations {R0 MX}

# Keep each column's return merge whole, so that the near and far sums run
# along the spine as chains and are not rebalanced into one tree across it
set keep_modules {lds_return_column$*}

# constraints by mode
set constraints constraints/lds_top
set modes {func shift bist}
set main_mode flow

# The flow mode adds the scan shift clock on the clk pin, beside clk
set shared_clocks {flow {clk clk_shift}}
set clock_period 1176

# routing
set min_routing_layer M2
set max_routing_layer M7

# The global router gives the top signal layer no capacity over a partition
# wherever the partition blocks the layer below it, which closes M7 over two
# thirds of each partition. Naming M8 to the router, with all of its capacity
# taken away, opens M7 there and leaves M8 to the power grid.
set route_cover_layer M8

# scan: partitions hold ports 0 to 31, the top's clk chains take 32 to 46 and reg_clk 47
set scan_enable test_scan_enable
set scan_in test_scan_in
set scan_out test_scan_out
set scan_chains 16
set scan_groups {clk {32 46} reg_clk {47 47}}
set scan_ports {}
dict for {clock range} $scan_groups {
    for {set port [lindex $range 0]} {$port <= [lindex $range 1]} {incr port} {
        lappend scan_ports $port
    }
}
set scan_chain_limit 1000
set scan_avoid_last *first_stage*
set scan_buffer BUFx2_ASAP7_75t_L

# placement
set place_density 0.60

