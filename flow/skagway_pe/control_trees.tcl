# Test and reset control trees

# Sinks of a net, through any buffers that repair has put on it, and those buffers
proc control_sinks {net} {
    set sinks {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

# Output net of each reset synchronizer, with a short name for its tree
# Synthesis folds the bypass multiplexer into the gates behind the second stage, so the reset is the net of widest
# fanout within a few gates of it.
proc synchronized_resets {} {
    set resets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_(\w+)_sync\.second_stage} [$inst getName] -> name]} continue
        if {![string match DFF* [[$inst getMaster] getName]]} continue
        set widest NULL
        set widest_count 0
        set nets [list [[$inst findITerm QN] getNet]]
        for {set depth 0} {$depth < 4} {incr depth} {
            set next {}
            foreach net $nets {
                set loads [lindex [control_sinks $net] 0]
                if {[llength $loads] > $widest_count} {
                    set widest $net
                    set widest_count [llength $loads]
                }
                foreach iterm $loads {
                    set gate [$iterm getInst]
                    if {[string match *DFF* [[$gate getMaster] getName]] || [[$gate getMaster] isBlock]} continue
                    foreach output [$gate getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets [lsort -unique $next]
        }
        if {$widest eq "NULL"} {
            error "control trees: no reset net found behind [$inst getName]"
        }
        lappend resets [list [$widest getName] $name]
    }
    return $resets
}

# Split placed items, each a list of object, x and y, into regions of at most limit items, halving the longer side
# A span above zero also splits any region whose width plus height is larger.
proc split_by_region {items limit span} {
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] <= $limit && ($span <= 0 || $width + $height <= $span || [llength $items] < 2)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_region [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_by_region [lrange $sorted $half end] $limit $span]]
}

# Worst slew at the pins that a buffer drives, where a long wire shows
proc worst_load_slew {buffer} {
    set worst 0.0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A point two rows outside the edge of a macro that is nearest to its pin
proc beside_macro_pin {iterm} {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set gap [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                       [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 {set x [expr {[$box xMin] - $gap}]}
        1 {set x [expr {[$box xMax] + $gap}]}
        2 {set y [expr {[$box yMin] - $gap}]}
        3 {set y [expr {[$box yMax] + $gap}]}
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# Whether a buffer drives a pin of a macro
proc drives_macro {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Connect an item, a sink pin or a buffer, to a net
proc connect_item {object net} {
    if {[string match *dbITerm* $object]} {
        $object connect $net
    } else {
        [$object findITerm A] connect $net
    }
}

# Build one control net as a tree by region, sized for slew, and keep repair off it
# The lowest level takes regions of at most 48 sinks within 60 um, the others regions of at most 12 buffers, each
# with one buffer at its middle. The root stands beside the driver. Any buffers already on the net are taken out
# first.
proc build_control_tree {net_name base_name} {
    set block [ord::get_db_block]
    set database [ord::get_db]
    set micron [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "control trees: no net $net_name"
    }
    lassign [control_sinks $net] sinks old_buffers

    # Take out the old buffers
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach buffer $old_buffers {
        set output_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output_net ne "NULL"} {
            odb::dbNet_destroy $output_net
        }
    }

    # Find the driver's place
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found root_x root_y
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set root_x [$box xCenter]
        set root_y [$box yCenter]
    }

    # Build the levels from the sinks up
    # Buffers and their nets take different names, since a netlist simulator refuses an instance named like a wire.
    set master [$database findMaster BUFx4f_ASAP7_75t_L]
    # Each bank's pin gets a buffer of its own beside the pin, since the bank's view limits its data inputs to 60 ps
    # of slew, and shared with a region of flops the pins saw 88 to 101 ps at the slow corner after routing.
    set items {}
    set buffers {}
    set pin_buffers 0
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set buffer [odb::dbInst_create $block $master ${base_name}_pin_buffer_$pin_buffers]
            set pin_net [odb::dbNet_create $block ${base_name}_tree_pin_$pin_buffers]
            [$buffer findITerm Y] connect $pin_net
            $iterm connect $pin_net
            lassign [beside_macro_pin $iterm] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend items [list $buffer $x $y]
            incr pin_buffers
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend items [list $iterm $x $y]
        }
    }
    set limit 48
    set span [expr {60 * $micron}]
    set level 0
    while {[llength $items] > 12 || ($level == 0 && [llength [split_by_region $items $limit $span]] > 1)} {
        set next {}
        set index 0
        foreach region [split_by_region $items $limit $span] {
            set buffer [odb::dbInst_create $block $master ${base_name}_buffer_${level}_$index]
            set region_net [odb::dbNet_create $block ${base_name}_tree_${level}_$index]
            [$buffer findITerm Y] connect $region_net
            set sum_x 0
            set sum_y 0
            foreach item $region {
                lassign $item object x y
                connect_item $object $region_net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $region]}]
            set y [expr {$sum_y / [llength $region]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $buffer $x $y]
            lappend buffers $buffer
            incr index
        }
        set items $next
        set limit 12
        set span 0
        incr level
    }
    set root [odb::dbInst_create $block $master ${base_name}_root_buffer]
    set root_net [odb::dbNet_create $block ${base_name}_tree_root]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    foreach item $items {
        connect_item [lindex $item 0] $root_net
    }
    $root setLocation [expr {round($root_x)}] [expr {round($root_y)}]
    $root setPlacementStatus PLACED
    lappend buffers $root

    # Repeat every link longer than 60 um, along the straight line to its load
    # The upper levels span the core, and a bare 190 um link reached 440 ps of slew at the slow corner.
    set reach [expr {60 * $micron}]
    set repeaters 0
    foreach buffer $buffers {
        lassign [$buffer getLocation] x y
        set output_net [[$buffer findITerm Y] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found load_x load_y
            set count [expr {int(ceil(double(abs($load_x - $x) + abs($load_y - $y)) / $reach)) - 1}]
            if {$count < 1} continue
            $iterm disconnect
            set link_net $output_net
            for {set step 1} {$step <= $count} {incr step} {
                set fraction [expr {double($step) / ($count + 1)}]
                set repeater [odb::dbInst_create $block $master ${base_name}_repeater_$repeaters]
                [$repeater findITerm A] connect $link_net
                set link_net [odb::dbNet_create $block ${base_name}_tree_repeater_$repeaters]
                [$repeater findITerm Y] connect $link_net
                $repeater setLocation [expr {round($x + $fraction * ($load_x - $x))}] \
                    [expr {round($y + $fraction * ($load_y - $y))}]
                $repeater setPlacementStatus PLACED
                lappend buffers $repeater
                incr repeaters
            }
            $iterm connect $link_net
        }
    }

    # Size each buffer up until the slew at its loads is under 100 ps at the slow corner, or under 45 ps where it
    # drives a bank's pin (its limit of 60 ps less the margin that the estimate needs against extraction)
    set sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    for {set pass 0} {$pass < [llength $sizes]} {incr pass} {
        estimate_parasitics -placement
        set resized 0
        foreach buffer $buffers {
            set size [lsearch -exact $sizes [string map {_ASAP7_75t_L {}} [[$buffer getMaster] getName]]]
            set target [expr {[drives_macro $buffer] ? 45 : 100}]
            if {[worst_load_slew $buffer] > $target && $size < [llength $sizes] - 1} {
                $buffer swapMaster [$database findMaster [lindex $sizes [expr {$size + 1}]]_ASAP7_75t_L]
                incr resized
            }
        }
        if {$resized == 0} break
    }

    # Keep repair off the tree, whose buffers and nets are already sized and placed
    # Supplies are connected first, because global_connect skips cells marked do not touch.
    global_connect
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    set worst 0.0
    foreach buffer $buffers {
        set worst [expr {max($worst, [worst_load_slew $buffer])}]
    }
    set worst_pin 0.0
    foreach buffer $buffers {
        if {[drives_macro $buffer]} {
            set worst_pin [expr {max($worst_pin, [worst_load_slew $buffer])}]
        }
    }
    puts [format "control trees: %s (%s), %d sinks, %d buffers in %d levels with %d repeaters, %d old buffers removed, worst slew %.1f ps, %d bank pins buffered alone, worst there %.1f ps" \
        $base_name $net_name [llength $sinks] [llength $buffers] [expr {$level + 1}] $repeaters [llength $old_buffers] $worst \
        $pin_buffers $worst_pin]
}
