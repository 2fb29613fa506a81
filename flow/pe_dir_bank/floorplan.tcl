# Bank outline and way SRAMs

# Outline of 46 x 92 um
initialize_floorplan -site asap7sc7p5t \
    -die_area {0 0 46.008 91.8} \
    -core_area {0.216 0.27 45.792 91.53}

# Rows stop this far from every SRAM
set macro_halo 1.0

# Find the way SRAMs, way 0 first
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    error "floorplan: expected four way SRAMs, found [llength $srams]"
}

# Size the central channel and the two columns
set micron [$block getDbUnitsPerMicron]
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $micron}]
set sram_height [expr {double([$master getHeight]) / $micron}]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $micron}]
set core_middle [expr {double([$core xMin] + [$core xMax]) / 2 / $micron}]
set channel 10.08
set stack_gap 0.48

# Snap columns to the site grid and rows to the M4 pitch, so the SRAM pins lie on tracks
set site 0.054
set m4_pitch 0.048
set west_x [expr {floor(($core_middle - $channel / 2 - $sram_width) / $site) * $site}]
set east_x [expr {ceil(($core_middle + $channel / 2) / $site) * $site}]
set south_y [expr {floor(($core_top - 2 * $sram_height - $stack_gap) / $m4_pitch) * $m4_pitch}]
set north_y [expr {$south_y + $sram_height + $stack_gap}]

# Place ways 0 and 1 in the west column, mirrored so that their pins face the channel
# Ways 2 and 3 stand in the east column, whose pins face it unmirrored.
set places [list \
    [list $west_x $south_y MY] \
    [list $west_x $north_y MY] \
    [list $east_x $south_y R0] \
    [list $east_x $north_y R0]]
foreach name $srams place $places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set box [[$block findInst $name] getBBox]
    puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
