# Top fill, final views and timing

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
source flow/skagway_pe/netlist.tcl
open_stage eco/5_3_eco.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Fill the rows
# Fillers carry no metal above the rails, unlike decaps, which could break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_dir/6_final.v

# Extract parasitics, one rule set for every corner, and read them at each corner
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $stage_dir/6_final.spef
}

# Report timing on the extracted parasitics
report_clock_figures $stage_dir/clocks.figures
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew > $stage_dir/skew.rpt
report_stage 6_final
