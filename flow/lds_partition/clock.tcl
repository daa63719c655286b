# Partition clock tree

# Buffers and wires
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_layer M5

# Take each SRAM's clock gate off the tree builder's sinks, and hang it
# after the tree on a tree buffer whose arrival, with the gate's delay,
# lands within 15 ps of the registers' mean. Left on, the gates go on the
# builder's macro tree, and a delay chain there clocked the SRAMs 370 ps
# after the registers. An ICGx1 drives the SRAM's 25 fF clock pin at over
# 300 ps of slew, so each of these gates is an ICGx4.
set macro_clock_pins {fakeram7_256x32 clk}
set gate_clock_pin CLK
set macro_clock_gate ICGx4_ASAP7_75t_L
set macro_clock_window 15

# Leave 10 ps of hold slack at every corner, because flat timing through
# the top reads hold inside a block 4 to 6 ps worse than the block alone
set hold_margin 10

# Read the constraints before the parasitics in the tree's repair, the global
# route, the ECO and the final stage, as the partition was closed and signed
# off: its port delays count from the register chosen on unloaded clock nets.
# The top reads them after, since that choice left its request inputs 17.6 ps
# short of hold in sign-off. The partition's hold at its ports passed sign-off
# with the old choice (+6.4 ps at SS); its rebuild in the new order is open.
set constraints_before_parasitics 1

# Leave the test controls out of the port registers' skew, because the
# functional mode holds them constant
set held_ports {test_mode test_scan_enable test_scan_in*}

# Route the tree from M4 up, so that its trunks reach M5
set clock_min_routing_layer M4
