# Top outline, banks and SRAMs

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Snap a length up or down to a grid
proc snap {value grid {direction up}} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $grid}]
}

# Sort the top's instances into cells, SRAMs and banks
set cell_area 0.0
set cell_count 0
set sram_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getName] eq "pe_dir_bank"} {
        lappend banks [$inst getName]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    error "floorplan: expected four banks, found [llength $banks]"
}

# Take the bank's contents, cells and way SRAMs, from its own synthesis
set stat_file [open $::env(BANK_STAT)]
set stat [read $stat_file]
close $stat_file
if {![regexp {Chip area for module '\\pe_dir_bank': ([0-9.]+)} $stat -> bank_content]} {
    error "floorplan: no bank area in $::env(BANK_STAT)"
}

# Core of the outline frozen with the RTL, 1.4:1, long side south
# It was sized once for 53% utilization of the first synthesis's content; a later netlist is held to the same
# outline, so the utilization below is reported, not used.
set core_width 226.800
set core_height 162.000
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set content [expr {$cell_area + $sram_area + 4 * $bank_content}]
puts [format "floorplan: top cells %d, %.1f um2; top SRAMs %.1f um2; bank contents 4 x %.1f um2" \
    $cell_count $cell_area $sram_area $bank_content]
puts [format "floorplan: content %.1f um2 in core %.3f x %.3f um (%.1f um2) is %.1f%%, die %.3f x %.3f um" \
    $content $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100 * $content / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Rows stop this far from every macro, and neighbouring macros stand twice that apart
set macro_halo $::env(MACRO_HALO)
set macro_gap [expr {2 * $macro_halo}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set core_middle [expr {$margin + $core_width / 2}]

# Place a macro and print where it went
proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

# Banks side by side along the north edge, bank 0 west, pins facing south
# The row is centred over the action unit, and each bank's origin lies on 0.432 um so that its pins meet the top's tracks.
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $micron}]
set bank_height [expr {double([$bank_master getHeight]) / $micron}]
set bank_pitch [snap [expr {$bank_width + $macro_gap}] 0.432]
set bank_x [snap [expr {$core_middle - (3 * $bank_pitch + $bank_width) / 2}] 0.432 down]
set bank_y [snap [expr {$core_top - $bank_height}] 0.27 down]
foreach name $banks {
    place $name $bank_x $bank_y R0
    set bank_x [expr {$bank_x + $bank_pitch}]
}

# Queue SRAMs east, below the banks, in two stacks facing a channel for the queue logic
# The command queue's stack is mirrored so that both stacks' pins face the channel. Low words stand south of high words.
set queue_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match u_fwq.* [$inst getName]]} {
        lappend queue_srams [$inst getName]
    }
}
if {[llength $queue_srams] != 4} {
    error "floorplan: expected four queue SRAMs, found [llength $queue_srams]"
}
set queue_master [[$block findInst [lindex $queue_srams 0]] getMaster]
set queue_width [expr {double([$queue_master getWidth]) / $micron}]
set queue_height [expr {double([$queue_master getHeight]) / $micron}]
set queue_channel 12.96
set east_edge_cells 4.32
set reply_x [snap [expr {$core_right - $east_edge_cells - $queue_width}] 0.432 down]
set command_x [snap [expr {$reply_x - $queue_channel - $queue_width}] 0.432 down]
set band_top [expr {$bank_y - $macro_gap}]
set stack_height [expr {2 * $queue_height + $macro_gap}]
set low_y [snap [expr {($core_bottom + $band_top - $stack_height) / 2}] 2.16 down]
set high_y [snap [expr {$low_y + $queue_height + $macro_gap}] 2.16]
foreach name $queue_srams {
    set x [expr {[string match *command* $name] ? $command_x : $reply_x}]
    set y [expr {[string match *low* $name] ? $low_y : $high_y}]
    set orientation [expr {[string match *command* $name] ? "MY" : "R0"}]
    place $name $x $y $orientation
}

# PAT payload SRAM across the middle, between the action unit and the request pins, pins facing west
set pat_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_pat_sram.* [$inst getName]]} {
        lappend pat_srams [$inst getName]
    }
}
if {[llength $pat_srams] != 1} {
    error "floorplan: expected one PAT SRAM, found [llength $pat_srams]"
}
set pat_master [[$block findInst [lindex $pat_srams 0]] getMaster]
set pat_width [expr {double([$pat_master getWidth]) / $micron}]
set pat_height [expr {double([$pat_master getHeight]) / $micron}]
set pat_x [snap [expr {$core_middle - $pat_width / 2}] 0.432]
set pat_y [snap [expr {($core_bottom + $band_top - $pat_height) / 2}] 2.16]
place [lindex $pat_srams 0] $pat_x $pat_y R0

# Give each constant pin a tie cell of its own
# Synthesis leaves one tie cell for each level, whose net would reach pins all over the core.
repair_tie_fanout -separation 1 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 1 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
