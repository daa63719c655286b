# Top ECO: threshold-voltage swap on the slow corner's setup paths
#
# The swap keeps every wire, and the stage routes again only the nets that
# the detailed route's last markers name. With slew, setup and hold repair
# as well (76 slew buffers, 28 hold buffers and 9 resized cells), the
# stage's route had to take 218 nets through the spine again, and stood at
# 943 markers after eight passes, most of them shorts on M2 to M4 between
# the partition rows (run record Top detailed routing, "ECO with repair").
set eco_repairs {vt_swap}
