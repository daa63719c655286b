# Bump placement of the final database

source flow/lib/views.tcl
source flow/$level/bumps.tcl

# Place the bumps on the final die and find each pad's M9 strap, which
# write_bumps requires under every pad
read_db $build/6_final.odb
set folder $::env(BUMPS_DIR)
file mkdir $folder
write_bumps $folder
