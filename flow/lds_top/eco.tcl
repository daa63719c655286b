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
# The 9 slew pins are the far ends of scan nets with one load each, which
# run 115 to 157 um north and south over a partition on M7, from the south
# edge's test pins to the spine (up to 360.3 ps against 320). No cell can
# stand over the partition, and on that route the drivers' SLVT flavour
# (8 swaps) and the next larger drive (11 cells) left all 9 pins over
# (run record Top detailed routing, "Slew by the drivers, setup by
# sizing"). Twice the width and spacing on those nets (eco_slew_steps
# {wide}) is no cure in this kit: the width tables allow 0.024 or 0.12 um
# on M5 and 0.032 or 0.16 um on M6 and M7, not twice the minimum, and the
# route of 8fd5b34's ECO ended after eight passes with 31 markers, 30 of
# them RectOnly on M5 along two of the widened nets. The slew stays open,
# and the ECO repairs setup and hold alone.
set eco_repairs {vt_swap setup hold}
set eco_swap_registers 1
set eco_setup_flags {-sequence sizeup -setup_margin 3}
