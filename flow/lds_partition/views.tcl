# Timing views: the slew that a partition pin accepts
#
# The views' setup and hold checks at an input pin are single values, not
# tables on the pin's slew, so a view is only right for the slew that it
# was written for. On the routed top of ad88e36, the top drove partition
# pins at up to 800 ps, and the partition's first cells took up to 117 ps
# more at SS than the view had counted: the top's own timing read -3.0 ps
# where flat timing read -98.9 ps (run record "Flat timing against the
# top's view"). The views are therefore written for an input slew of 80 ps
# on the late side, which the top then holds as each input pin's maximum
# transition, and for no slew on the early side, which is the earliest that
# a pin can see. A view is then conservative for every slew the top delivers.
# Each output pin's maximum capacitance is the last load in the view's
# tables, which is also the pin buffer's own limit (BUFx4, 184.32 fF).
set view_input_slew 80
set view_output_load 184.32

# The clock to output arcs, the input checks and the insertion written
# beside the views are timed from the clock pin for one slew too. The top
# drives each partition's clk pin from a BUFx12 beside it; on the top's
# final database of the build of ddfabaa the pins' slew was 16.5 to 17.9 ps
# at SS, 12.2 to 12.9 at TT and 10.3 to 10.7 at FF. Views written for no
# slew there gave clock to output arcs 5 to 6 ps shorter at SS than flat
# timing did: from u_partition_0's clk pin to test_scan_out[2], 395.0 ps in
# the top's view against 400.7 flat (run record "Flat timing against the
# top's view", the views' clock slew). The views are therefore written for
# these slews, rounded up with room for a rebuilt top, and the top holds
# them as the clock pin's maximum transition. Up to 2 ps of slew above the
# top's own makes the arcs at most about 1 ps late.
set view_clock_slew {SS 20 TT 14 FF 12}
