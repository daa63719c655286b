# Top clock tree

# Leave the scan shift clock out of the flow's constraints until the tree is
# built, because the builder takes one clock on the clock pin
set shift_clock_after_tree 1

# Buffers and wires
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_layer M5

# Build the trunk and taps by script (flow/lds_top/clock_structure.tcl) and
# leave the builder the leaves below the taps and the clock gates. Repeat
# the trunk at least every 70 um of M5.
set clock_structure flow/lds_top/clock_structure.tcl
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_trunk_step 70.0
set clock_branch_buffer BUFx24_ASAP7_75t_L

# Give the clock gates of more than 64 registers a tier of their own below
# each tap: their trees take a level or two more than the smaller groups'
set clock_tier_group 64

# Give registers more than 40 um from their leaf driver a buffer of their
# own, the sink clusters' diameter. At 80 um, the return merge's gate enable
# registers, 56 to 78 um from a BUFx12 leaf driver, saw 81.1 ps of clock slew
# at TT against 60 (build of 8a7845b); 25 registers on 10 leaf nets lay
# beyond 40 um on that build's tree.
set clock_wire_limit 40

# Cluster the sinks by 20 within 40 um. The builder's defaults spread the
# registers' arrivals from 464 to 622 ps at SS, these from 478 to 639 with
# the port registers 107 ps apart instead of 145.
set clock_tree_options {-sink_clustering_size 20 -sink_clustering_max_diameter 40}

# Balance each leaf's registers to within 20 ps of the median arrival, in
# steps of one BUFx12 (about 21 ps at SS). The builder leaves the gated
# branches up to 130 ps late and the free ones 35 ps early.
set clock_balance_window 20.0
set clock_balance_step 21.0

# Take each partition's clock pin off the tree builder's sinks, give it a
# driver beside the pin, and hang that driver after the tree on a tree
# buffer whose arrival, with the driver's delay and the partition's own
# insertion, lands within 15 ps of the top registers' mean. Left on, the
# partitions go on the builder's macro tree beside the clock gates.
set macro_clock_pins {lds_partition clk}
set gate_clock_pin A
set macro_clock_gate BUFx12_ASAP7_75t_L
set macro_clock_window 15

# Aim the partitions 35 ps after the registers' mean. Global routing moves
# the registers' mean about 25 ps later than the partitions' branch, whose
# long trunk wires the tree's estimate already reads well, so that the
# partitions then land about 10 ps after the mean. The offer paths into the
# far partitions bound setup there, while the return paths keep 170 ps of
# setup slack.
set macro_clock_offset 35.0

# Measure each driver's delay on the tree buffer nearest to it, since on the
# clock root eight drivers 200 to 370 um apart see one long wire's slew
set macro_clock_measure tap

# Hang the partition drivers only on the column buffers of the partitions'
# branch, which the registers' delay puts ahead of the registers. A driver
# and its wire take about 40 ps from the column buffer to the pin at SS.
set macro_clock_taps clkbuf_partition_column_*
set clock_partition_driver_ps 40.0

# The column buffers arrive about 300 ps at SS, 26 um from the pins, which
# need about 335. Make up the difference with BUFx2 delay buffers of about
# 18 ps.
set macro_clock_delay BUFx2_ASAP7_75t_L
set macro_clock_step 18.0
set macro_clock_reach 40.0

# Read the partition's insertion, the mean clock arrival at its registers at
# each corner, from the clock figures written with the views that the top
# reads
set partition_report build/lds_partition/abstract/lds_partition_clock.txt
set channel [open $partition_report]
set report [read $channel]
close $channel
set macro_insertion {}
foreach corner {SS FF} {
  if {![regexp -line "^insertion_mean_${corner}_ps +(\[0-9.\]+)" $report -> insertion]} {
    error "$partition_report gives no insertion_mean_${corner}_ps"
  }
  dict set macro_insertion lds_partition $corner $insertion
}

# Leave 10 ps of hold slack at every corner, because flat timing reads hold
# into a partition 4 to 6 ps worse than its view does
set hold_margin 10

# Let hold repair add buffers up to 40% of the instances. Nearly every scan
# hop between two clock leaves needs one, and at the default 20% the repair
# stopped the clock tree stage (RSZ-0060) after 9,478 buffers.
set hold_buffer_percent 40

# Order the scan chains along the clock tree once it is built, so that most
# scan hops join two registers on one leaf, and buffer the scan inputs that
# still miss hold at their own pins, in BUFx2 of about 15 ps
set scan_order flow/lds_top/scan_order.tcl
set scan_hold flow/lds_top/scan_hold.tcl
set scan_hold_cell BUFx2_ASAP7_75t_L
set scan_hold_step 15.0

# Buffer what the hold repair leaves with BUFx2 at each endpoint. On the top
# it stopped (RSZ-0064) at -46 ps SS and -48 ps FF on about 1,800 scan inputs,
# and five rounds of this closed both corners.
set hold_leftover_cell BUFx2_ASAP7_75t_L

# Leave the test controls out of the port registers' skew, because the
# functional mode holds them constant
set held_ports {test_mode test_scan_enable test_scan_in*}

# Route the tree from M4 up, so that its trunks reach M5 and M7
set clock_min_routing_layer M4

# Fix the tree's buffers in place once the tree is balanced, because the hold
# repair adds thousands of buffers to the spine and legalises them after the
# tree's arrivals were measured
set clock_fix_tree 1

# Repair after the tree in a session of its own, on the database that the
# tree and the scan order wrote
set cts_repair_session 1
