# Partition ECO

# Make no change in this pass. Setup and hold repair on the routed partition
# touched 926 nets, and their detailed route had over 1,000 violations a
# third of the way through its first pass, with the fill placed again around
# the moved cells. The routed partition goes to the final stage as routed,
# and its timing misses stand in the sign-off run.
