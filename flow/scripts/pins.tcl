# Pins

source flow/scripts/open.tcl
open_stage floorplan/2_1_floorplan.odb

# Spread the cells once, so that pins can go nearest their cells
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Place the pins as the level's plan gives them
source flow/$level/pins.tcl

# Take the cells off again, since placement proper comes after the grid and scan
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

report_stage 2_2_pins
save_stage 2_2_pins
