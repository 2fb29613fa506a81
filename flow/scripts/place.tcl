# Placement

source flow/scripts/open.tcl
open_stage scan/2_4_scan.odb
read_constraints
restrict_cells

# Global placement, driven by timing
global_placement -skip_io -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chain by location, from scan_in to scan_out
source flow/scripts/stitch.tcl

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
pad_macro_inputs $::env(HOLD_MARGIN) $::env(PAD_SETUP_RESERVE)
repair_hold $::env(HOLD_MARGIN)

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Stop on an unconstrained endpoint or a missing delay
if {![check_setup -verbose]} {
    error "place: the constraints leave paths unchecked"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt
report_stage 3_place
save_stage 3_place
