# Partition ECO: threshold-voltage swap on the slow corner's setup paths
#
# The routed partition misses setup at SS by 19.3 ps on 22 endpoints, from
# g_bank[2].u_bank.reserved_far_reg into the atomic operand registers. The
# swap to SLVT on those paths keeps every wire and needs no routing (run
# record Partition ECO).
set eco_repairs {vt_swap}
