# Top placement

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
open_stage gplace/3_1_gplace.odb
read_top_constraints
restrict_cells

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Planned trees for the synchronized resets, ahead of repair
source flow/skagway_pe/control_trees.tcl
foreach reset [synchronized_resets] {
    build_control_tree {*}$reset
}
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold, over both corners
# Gate cloning is left out, as after the tree: a clone takes its inputs from the original's nets, and a clone
# of a gate on a control tree's held net stops repair (ODB-0373 on core_reset_tree_0_58, run top-2.0-1).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
repair_hold $::env(HOLD_MARGIN)

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each clock's worst setup slack, its sum and its worst paths at the slow corner
set figures [open $stage_dir/clocks.figures w]
foreach clock {clk fw_clk pclk} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts $figures [format "slow %s setup_wns_ps %.1f" $clock $worst]
    puts $figures [format "slow %s setup_tns_ps %.1f" $clock $total]
    puts [format "place: slow %s worst setup slack %.1f ps, total %.1f ps" $clock $worst $total]
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 20 -endpoint_path_count 1 \
        -format end > $stage_dir/setup_$clock.end
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $stage_dir/setup_$clock.rpt
}
close $figures
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt

report_stage 3_place
save_stage 3_place
