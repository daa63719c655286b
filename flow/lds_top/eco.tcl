# Top ECO: threshold-voltage swap on the slow corner's setup paths, then
# slew and capacitance, setup and hold repair, routed by the stage
#
# The swap keeps every wire. The repairs insert cells, which the stage
# legalizes with the other cells locked and routes with the clock tree's
# double-spacing rule taken off the clock nets that keep their wires (run
# record Routed ECO with repair). The route of the stage's own earlier
# steps met about 1,200 M1 and M2 spacing markers on the top and stopped on
# DRT-1231, for that rule.
set eco_repairs {vt_swap design setup hold}
