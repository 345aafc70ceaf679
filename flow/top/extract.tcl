# Top parasitics of the routed database

source flow/top/libs.tcl
read_db $build/5_route.odb
set_wire_parasitics

# Extract in a session of its own
# Extraction rewrites the router's patches, and a detailed route in the same
# session then stops on diagonal wires at pins off the track grid (DRT-1010).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
puts "extract: wrote $build/5_route.spef"
