# Top ECO: threshold-voltage swap on the slow corner's setup paths
#
# The full repair on the routed top (repair_design, setup, then hold with
# the flat timing margin) took setup at SS from -63.0 ps to +0.1 ps, then
# added 720 hold buffers; legalizing them moved cells by up to 45.3 um under
# the wires of nets that the stage kept, and its route began from 7,150
# markers, then stopped twice on a register's scan pin without an access
# point (DRT-1231) after about 40 minutes a try (run record Top detailed
# routing, "ECO on the routed top"). The partition met the same on its
# routed database and took swaps to SLVT flavours of the same footprint,
# which keep every wire. The top takes the partition's swap rounds, so
# that only the nets that the route's last markers name are routed again.
# Hold at FF is not repaired here.
source flow/lds_partition/eco.tcl
