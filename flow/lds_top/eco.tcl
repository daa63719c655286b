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

# The route's last 31 markers stay. With swaps only, the stage's route of
# the 10 marked nets also found about 450 M1 and 760 M2 spacing markers in
# its first pass that the detailed route stage had not, and stopped again
# on DRT-1231 at the same scan pin in its third pass, 55 minutes in (run
# record Top detailed routing, "ECO on the routed top"). Rerouting on the
# routed top is left until that is understood.
set eco_route_markers 0
