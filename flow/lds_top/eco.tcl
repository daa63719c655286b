# Top ECO: threshold-voltage swap on the slow corner's setup paths
#
# The swap keeps every wire, and the stage routes nothing. With slew, setup
# and hold repair as well (76 slew buffers, 28 hold buffers and 9 resized
# cells), the stage's route had to take 218 nets through the spine again,
# and stood at 943 markers after eight passes; with the swaps alone, the
# route of the two nets that the detailed route's last markers name (and a
# third after DRT-1231) stood at 17 markers after seven passes (run record
# Top detailed routing, "ECO with repair").
set eco_repairs {vt_swap}

# The route's last 2 markers stay, and the stage routes nothing
set eco_route_markers 0
