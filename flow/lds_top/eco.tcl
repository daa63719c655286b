# Top ECO: threshold-voltage swap on the slow corner's setup paths, with
# the paths' registers, slew repair by the drivers, setup repair by sizing,
# and hold repair, all routed
#
# On the route of 62af262 the swap of logic cells alone took setup at SS
# from -40.2 to -23.4 ps (659 cells) and then found no LVT logic cell left
# on the offer paths into u_partition_3 and 7. Swapping the registers that
# launch and capture those paths as well shortens their clock to output
# and setup without touching the clock network: 782 cells, setup -5.0 ps,
# hold unchanged at -5.5 ps at SS and +0.8 ps at FF (run record Top
# detailed routing, "ECO on the rebuilt top").
#
# Hold repair puts its buffers on the far and near request inputs and the
# scan hops under the margin, all short nets; the earlier repair whose
# route did not converge had 76 slew buffers and 9 resized cells on long
# nets through the spine as well (same record, "ECO with repair").
#
# With the swaps and hold repair alone, sign-off of the build of b42508d
# found setup -5.1 ps at SS on one endpoint (offer_addr[104]_reg into
# u_partition_7) and 9 pins over their slew limit at SS. Setup is now
# repaired by sizing cells up alone, to 3 ps inside the limit, since the
# route of the nets that a sizing touches takes some of the gain back: on
# the route of fe40a48 7 cells took the estimate from -5.0 to +4.8 ps.
#
# The nets over the slew limit ran between the south edge's test and
# register port pins and the spine, 115 to 157 um over a partition on M7,
# with one load each (up to 402.1 ps against 320 on the build of eef248a).
# No cell can stand over the partition, a larger or faster driver left all
# of them over (run record Top detailed routing, "Slew by the drivers,
# setup by sizing"), and a wider wire is no cure: twice the minimum is no
# legal width in this kit, and the kit's extraction rules give a 0.16 um
# M7 wire the resistance and capacitance of a 0.032 um one. The channel
# repair below sends them through the clock channel instead.
set eco_swap_registers 1
set eco_setup_flags {-sequence sizeup -setup_margin 3}

# Flat timing counts the port budgets from the mean clock arrival of all
# registers, 23,700 of them inside the partitions, while the tree stage
# aims the top's taps at the top's own 11,600. On the build of eef248a the
# whole design's mean at SS was 596.1 ps against the top's 590.0, so the
# far port's input missed setup by 0.3 ps in flat timing, and the port
# registers lay from 560.4 to 629.8 ps, 35.7 ps from the mean. Partitions
# 3 and 7 were one chain buffer (about 17 ps) later than the others, which
# put their latest port registers 33.7 ps after the mean; the far port's
# response and queue leaves were the earliest.
set eco_clock clk
set eco_block_window 4.0
set eco_port_window 20.0
set eco_port_cell BUFx2_ASAP7_75t_L
set eco_port_steps {SS 18.0 FF 9.0}

# Buffer again the nets with one load whose slew at SS is over 300 ps, with
# repeaters every 60 um, through the clock channel where a partition lies
# between the ends: it is the one column of rows through the bottom
# partition row. A net needs 300 ps of setup slack for the longer way,
# unless it only feeds scan inputs or the scan output ports. Sign-off times
# the scan inputs in shift alone, but the scan output ports in func and
# bist too, at the core clock: on the ECO of ddfabaa the path to
# test_scan_out[40] kept 0.9 ps at SS.
set eco_channel_target 300.0
set eco_channel_step 60.0
set eco_channel_cell BUFx6f_ASAP7_75t_L
set eco_channel_slack 300.0
set eco_channel_scan {*/SI u_partition_*/test_scan_in* test_scan_out*}
set eco_repairs {block_clock port_clock channel vt_swap setup hold}
