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

# Repair slew and capacitance to 20% inside their limits. On the global
# route of e17929a every pin met its limit, and after detailed routing
# sign-off found 59 over at SS: partition inputs 12 to 22% above their
# global route estimate (up to 88.3 ps against 80) and long scan-out, port
# and placement-buffer nets 36 to 90% above (wire37740/A 279.7 ps at global
# route, 400.7 ps in sign-off). Twenty per cent covers the partition inputs;
# the long nets' gap is larger and stays to be traced.
set route_slew_margin 20
set route_cap_margin 20
