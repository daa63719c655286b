# Parasitic extraction

source flow/lib/views.tcl

# Extract in a session that writes no database, because extraction drops
# the detailed router's patches from the wires it reads
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: $::env(EXTRACT_SPEF)"
