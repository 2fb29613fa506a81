# Power grid

source flow/scripts/open.tcl
open_stage pins/2_2_pins.odb

# Supply connections of every cell and macro
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/$level/grid.tcl
pdngen

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 2_3_grid
save_stage 2_3_grid
