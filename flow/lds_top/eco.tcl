# Top ECO: threshold-voltage swap on the slow corner's setup paths, with
# the paths' registers, and hold repair routed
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
set eco_repairs {vt_swap hold}
set eco_swap_registers 1
