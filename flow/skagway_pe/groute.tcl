# Top global routing

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
source flow/skagway_pe/netlist.tcl
open_stage cts/4_cts.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Free the test controls, so that repair covers the shift paths, and leave out their own paths, as at the clock tree
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
restrict_cells

# Routing layers and their reserve
# M8 and M9 carry the supply mesh alone.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Global routing
# Congestion is allowed through, so that its report and map can be read when it overflows.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

# Judge timing on the routed estimate
estimate_parasitics -global_routing
report_clock_figures $stage_dir/clocks_before_repair.figures
report_stage 5_1_global

# Repair slew and capacitance on the routed estimate, then setup and hold, and route the changes again
# The estimate's layer values are fitted to the extraction of a routed top, whose endpoints it then matched within
# 11 ps (one standard deviation, runs/rc-fit.rst). The 20% slew and capacitance margins cover that spread on the long
# nets into the banks, which the first routed top left at 348 ps against the 320 ps limit.
# The incremental router must be started before the first change, or the cells that legalization moves keep
# routes that miss their pins.
global_route -start_incremental

# Release the control trees while repair works, and hold them again after it
# A move that joins a pin to a held net stops repair (ODB-0373 on test_mode_tree_0_1, with cloning and unbuffering
# left out, run release-4), and one that buffers in front of a held tree buffer stops it too (RSZ-3006, run
# release-3). The spares stay held.
set block [ord::get_db_block]
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets [$net getName]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend held_cells [$inst getName]
    }
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
repair_hold $::env(HOLD_MARGIN)
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing

report_clock_figures $stage_dir/clocks.figures
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_stage 5_1_groute
save_stage 5_1_groute
