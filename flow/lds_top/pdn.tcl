# Top power grid

source flow/lds_top/bumps.tcl

# Supplies of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis; use the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Strap pitch on M8 and M9 divides the bump pitch by 8, so every pad covers the same straps.
# Each net takes one 2 um strap in every 6.25 um, and a pad covers two or three of its own.
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# Offset the mesh so that the bump centres fall midway between a VDD and a VSS strap
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
lassign [lindex [bump_sites] 0] - - bump_x bump_y
proc mesh_offset {bump origin} {
    global mesh_pitch
    set centre [expr {$bump - $mesh_pitch / 4 - $origin}]
    return [expr {$centre - floor($centre / $mesh_pitch) * $mesh_pitch}]
}

# Core grid: rails, M7 straps to cells and partitions, M8 and M9 mesh to the bumps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [mesh_offset $bump_y $core_y] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [mesh_offset $bump_x $core_x] -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
# One cut a level from the rails to the M7 straps: two cuts 0.34 um apart left 0.37 um pads
# on M3 and M5 that closed about ten tracks each at every strap crossing, a ninth of those
# layers over the die, where the detailed route left its M3 spacing markers (run record Top
# detailed routing, "The grid's via stacks on the lower layers").
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08} -max_columns 1
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the core's M7 straps run on over them, joined to their M6 pin
# straps by V6 arrays. With straps of their own in other columns, the core's
# straps stopped at every partition edge, and the router took the free
# column over the partition up to the strap's end: 27 of the detailed
# route's 31 markers on 7a07551 were such ends at the pin edges (run record
# "Top detailed routing", markers at the partition edges).
define_pdn_grid -name partitions -macro -cells lds_partition -voltage_domains CORE \
    -orient {R0 MX} -starts_with POWER -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bump table, supply pins on the pads and feed points for the drop analysis
write_bumps $build
