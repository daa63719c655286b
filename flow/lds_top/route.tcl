# Top global routing settings

# The return chains and the offer buses cross the 40 um spine between the
# middle columns, where only M2, M4 and M6 run east-west. Probes of the
# placed top (10 passes, M8 named) left 140 overflows there and gained about
# 10 a pass at two minutes a pass; a placement density of 0.48 left 129 for
# 55 ps of setup, and lower adjustments on M4 to M7 left 179. Let the global
# route end after 20 passes with the rest for the detailed router.
set route_congestion_iterations 20
set route_allow_congestion 1
