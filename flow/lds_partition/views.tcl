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
