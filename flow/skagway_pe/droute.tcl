# Top detailed routing

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
open_stage groute/5_1_groute.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Detailed routing on the signal layers, along the global routes kept in the database
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $stage_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [llength [regexp -all -inline {violation type} [read [set file [open $stage_dir/5_2_route_drc.rpt]]]]]
close $file
puts "droute: $violations router violations"

# Check antennas
# The ASAP7 technology LEF has no antenna rules and the platform no diode cell, so there is nothing to repair.
check_antennas -verbose

report_stage 5_2_route
save_stage 5_2_route
