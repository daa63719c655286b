# Top ECO: threshold-voltage swap on the slow corner's setup paths
#
# The full repair on the routed top (repair_design, setup, then hold with
# the flat timing margin) took setup at SS from -63.0 ps to +0.1 ps, then
# added 720 hold buffers, and its route stopped twice on DRT-1231 (run
# record Top detailed routing, "ECO on the routed top"). The top takes the
# partition's swaps to SLVT, which keep every wire. Hold at FF is not
# repaired here.
set eco_repairs {vt_swap}

# The route's last 31 markers stay, and the stage routes nothing
set eco_route_markers 0
