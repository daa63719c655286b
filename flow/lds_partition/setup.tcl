# Partition setup

set design lds_partition

# cells and macros
set flavours {L SL}
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L
set macro_cells {fakeram7_256x32}
set macro_orientations {R0 MY}

# constraints by mode; the flow's own mode leaves the test controls free,
# and shift holds every clock gate open
set constraints constraints/lds_partition
set modes {func shift bist}
set main_mode flow
set abstract_sdc $constraints/abstract.sdc
set clock_period 1176

# scan
set scan_enable test_scan_enable
set scan_in test_scan_in
set scan_out test_scan_out
set scan_buffer BUFx2_ASAP7_75t_L
set scan_chains 4
set scan_chain_limit 1000
set scan_avoid_last *first_stage*

# placement and routing
# Spread the cells over the whole free area. At 0.62 they packed into one
# block below the SRAMs and left the edges empty, and detailed routing still
# had 3,575 violations, mostly on M2 to M4, after three passes.
set place_density 0.50
set min_routing_layer M2
set max_routing_layer M6
