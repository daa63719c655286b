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
# u_partition_7) and 9 pins over their slew limit at SS, each on a long
# net from a placement buffer. Both are now repaired without a new buffer
# in the spine: slew by the driver of each pin, first its SLVT flavour and
# then a larger drive of it, and setup by sizing cells up alone, to 3 ps
# inside the limit, since the route of the nets that a sizing touches
# takes some of the gain back.
set eco_repairs {vt_swap slew setup hold}
set eco_swap_registers 1
set eco_setup_flags {-sequence sizeup -setup_margin 3}
