# Top global routing settings

# The return chains and the offer buses cross the spine between the middle
# columns, where only M2, M4 and M6 run east-west. With the plan's 40 um
# spine, 20 passes left 160 overflows there at two to six minutes a pass;
# with the 52 um spine a probe routed without overflow after 2 passes. The
# bound on passes, with the rest left for the detailed router, stays, so
# that a crowded run still reaches detailed routing in a working session.
set route_congestion_iterations 20
set route_allow_congestion 1

# The setup repair at global route took out 265 of the buffers that the
# slew repair had put in (RSZ-0059), and 140 partition inputs were left over
# the 80 ps that the partition's views are written for, up to 653 ps (run
# record Flat timing against the top's view). Keep those buffers, and repair
# slew and capacitance once more after the timing repairs.
set route_keep_design_repair 1
