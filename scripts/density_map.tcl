# Cell density map of a placed database
# openroad -no_init -no_splash -exit scripts/density_map.tcl, with DATABASE set to the .odb

read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Bins of 10.8 um, the grid's M8 pitch
set bin [expr {int(10.8 * $micron)}]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]

# Share each instance's area out over the bins that it covers
# Tap, fill and decap cells are left out; macros count as blocked area.
array set cell_area {}
array set macro_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set first_column [expr {([$box xMin] - [$core xMin]) / $bin}]
    set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
    set first_row [expr {([$box yMin] - [$core yMin]) / $bin}]
    set last_row [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set x0 [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
            set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
            set y0 [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
            set y1 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
            if {$x1 <= $x0 || $y1 <= $y0} continue
            set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
            if {[$master isBlock]} {
                set macro_area($column,$row) [expr {[info exists macro_area($column,$row)] ? $macro_area($column,$row) + $area : $area}]
            } else {
                set cell_area($column,$row) [expr {[info exists cell_area($column,$row)] ? $cell_area($column,$row) + $area : $area}]
            }
        }
    }
}

# Print percent of each bin's free area, north row first; ## marks a bin that a macro fills
set bin_area [expr {double($bin) * $bin}]
puts "density: [file tail $::env(DATABASE)], bins of 10.8 um, percent of free area, north row first"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set blocked [expr {[info exists macro_area($column,$row)] ? $macro_area($column,$row) : 0}]
        set used [expr {[info exists cell_area($column,$row)] ? $cell_area($column,$row) : 0}]
        if {$blocked > 0.9 * $bin_area} {
            append line " ##"
        } else {
            append line [format " %2d" [expr {min(99, int(100 * $used / ($bin_area - $blocked)))}]]
        }
    }
    puts "density:$line"
}
