# Routing

source flow/scripts/open.tcl
open_stage cts/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
restrict_cells

# Routing layers and their reserve
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Global routing
pin_access
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair on global-route parasitics, then route the changes again
estimate_parasitics -global_routing
report_stage 5_1_global
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
pad_macro_inputs $::env(HOLD_MARGIN) $::env(PAD_SETUP_RESERVE) -global_routing
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_1_repair

# Detailed routing
detailed_route -output_drc $stage_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [llength [regexp -all -inline {violation type} [read [set file [open $stage_dir/5_route_drc.rpt]]]]]
close $file
puts "route: $violations router violations"

report_stage 5_route
save_stage 5_route
