# Top parasitics of the routed database, for the repair round that follows
# A session of its own, since extraction drops the router's patches from the database that it reads.

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
open_stage route/5_2_route.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_2_route.spef
puts "eco: wrote $stage_dir/5_2_route.spef"
