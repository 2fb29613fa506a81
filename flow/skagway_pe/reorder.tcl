# Scan chain order by clock leaf

set block [ord::get_db_block]

# Output pin of a cell
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Links of a chain whose two flops hang on one leaf
proc shared_links {flops} {
    set shared 0
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf eq $previous} {
            incr shared
        }
        set previous $leaf
    }
    return $shared
}

# Clock cells from the port down to a flop's leaf, through buffers and clock gates
proc clock_ancestors {flop} {
    set path {}
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set path [linsert $path 0 $inst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

# Order a set of leaves by subtree, each group placed where its flops stood in the old chain
# Leaves that share a parent stay together, so that a link from one leaf to the next sees little skew.
proc order_leaves {leaves depth} {
    if {[llength $leaves] < 2} {
        return $leaves
    }
    set groups [dict create]
    foreach leaf $leaves {
        set ancestors [dict get $::leaf_ancestors $leaf]
        set key [lindex $ancestors [expr {min($depth, [llength $ancestors] - 1)}]]
        dict lappend groups $key $leaf
    }
    if {[dict size $groups] == 1} {
        if {$depth > 40} {
            return $leaves
        }
        return [order_leaves $leaves [expr {$depth + 1}]]
    }
    set ranked {}
    dict for {key members} $groups {
        set ranks {}
        foreach leaf $members {
            lappend ranks {*}[dict get $::leaf_ranks $leaf]
        }
        set ranks [lsort -integer $ranks]
        lappend ranked [list [lindex $ranks [expr {[llength $ranks] / 2}]] $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $ranked] {
        lappend order {*}[order_leaves [lindex $entry 1] [expr {$depth + 1}]]
    }
    return $order
}

# Top flops of a chain from its start net to its port buffer, with the nets that hold their scan inputs
proc trace_chain {chain start port_buffer} {
    set flops {}
    set scan_nets {}
    set net $start
    while {1} {
        set next ""
        set pending [list $net]
        while {$next eq "" && [llength $pending]} {
            set candidate [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$inst eq $port_buffer} {
                    set next port
                    lappend scan_nets $candidate
                } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    lappend scan_nets $candidate
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend pending [[output_iterm $inst] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "reorder: chain $chain stops at net [$net getName] after [llength $flops] top flops"
        }
        if {$next eq "port"} {
            return [list $flops $scan_nets]
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "reorder: chain $chain does not reach scan_out\[$chain\]"
        }
    }
}

# Trace each chain as the stitcher left it
# Chains 0 to 3 start at their bank's scan_out, the others at their scan_in buffer.
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain < 4} {
        set start [[[$block findInst u_bank$chain] findITerm scan_out] getNet]
    } else {
        set start [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    }
    set port_buffer [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    lappend chains [list $chain $start $port_buffer {*}[trace_chain $chain $start $port_buffer]]
}

# Group each chain's flops by the leaf that clocks them, and order the leaves
set ::leaf_ancestors [dict create]
set orders {}
set links_before 0
set links_after 0
foreach entry $chains {
    lassign $entry chain start port_buffer flops
    set ::leaf_ranks [dict create]
    set members [dict create]
    set rank 0
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {![dict exists $::leaf_ancestors $leaf]} {
            dict set ::leaf_ancestors $leaf [clock_ancestors $flop]
        }
        dict lappend ::leaf_ranks $leaf $rank
        dict lappend members $leaf $flop
        incr rank
    }
    set leaves [order_leaves [dict keys $members] 0]

    # Take each leaf's flops nearest first, from the start pin and then from the flop before
    # The last leaf keeps its flop nearest the port buffer for the end, since scan_out has half a period in functional
    # mode.
    set driver [net_driver $start]
    lassign [$driver getAvgXY] found x y
    lassign [$port_buffer getLocation] port_x port_y
    set order {}
    foreach leaf $leaves {
        set left [dict get $members $leaf]
        set final ""
        if {$leaf eq [lindex $leaves end]} {
            set final [lindex [lsort -integer -index 1 [lmap flop $left {
                lassign [$flop getLocation] flop_x flop_y
                list $flop [expr {abs($flop_x - $port_x) + abs($flop_y - $port_y)}]
            }]] 0 0]
            set left [lsearch -all -inline -not -exact $left $final]
        }
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach flop $left {
                lassign [$flop getLocation] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $flop
            lassign [$flop getLocation] x y
        }
        if {$final ne ""} {
            lappend order $final
        }
    }

    # Keep a synchronizer's first stage off both ends, as the stitcher does
    if {[string match *first_stage* [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *first_stage* [[lindex $order $index] getName]]} break
        }
        set last [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $last]]
    }
    if {$chain >= 4 && [string match *first_stage* [[lindex $order 0] getName]]} {
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {![string match *first_stage* [[lindex $order $index] getName]]} break
        }
        set first [lindex $order $index]
        set order [concat [list $first] [lreplace $order $index $index]]
    }

    set shared_before [shared_links $flops]
    set shared_after [shared_links $order]
    incr links_before $shared_before
    incr links_after $shared_after
    lappend orders [list $chain $order]
    puts [format "reorder: chain %d, %d top flops on %d leaves, links within a leaf %d before, %d after" \
        $chain [llength $order] [llength $leaves] $shared_before $shared_after]
}

# Stitch each chain again from its start net, keeping its port buffer
foreach entry $chains order_entry $orders {
    lassign $entry chain start port_buffer flops old_nets
    set order [lindex $order_entry 1]
    set net $start
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $net
        }
    }
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net

    # Remove the old links' buffers that now drive nothing
    set dead $old_nets
    while {[llength $dead]} {
        set dead_net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {[llength [$dead_net getBTerms]]} continue
        set driver NULL
        set read 0
        foreach iterm [$dead_net getITerms] {
            if {[$iterm isInputSignal]} {
                set read 1
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$read || $driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        puts "reorder: removed [$inst getName], which drove only the old link"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $dead_net
        lappend dead $input
    }
}
puts "reorder: links within one leaf, $links_before before and $links_after after"

# Trace the new chains and hold them to the planned order
foreach entry $chains order_entry $orders {
    lassign $entry chain start port_buffer
    set traced [lindex [trace_chain $chain $start $port_buffer] 0]
    if {$traced ne [lindex $order_entry 1]} {
        error "reorder: chain $chain traces [llength $traced] top flops, not in the planned order"
    }
}

# Repair slew on the new links
# A chain's first and last links can cross the core, and the stitcher's repair buffers went with the old links.
estimate_parasitics -placement
repair_design

# Write the chain list again with the new order
# Lengths, inversions and ports stay as the stitcher wrote them, so only the order lines change.
set chain_path $build_dir/scan/chains.txt
set chain_file [open $chain_path]
set rows {}
foreach line [split [read $chain_file] \n] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend rows $line
    }
}
close $chain_file
set chain_file [open $chain_path w]
puts $chain_file "# chain clock length inversions scan_in scan_out"
puts $chain_file [join $rows \n]
puts $chain_file "# order: chain position register"
set bank_order {}
set bank_file [open $::env(BANK_CHAIN)]
foreach line [split [read $bank_file] \n] {
    if {[regexp {^flop (\S+)} $line -> name]} {
        lappend bank_order $name
    }
}
close $bank_file
foreach entry $orders row $rows {
    lassign $entry chain order
    if {[lindex $row 0] != $chain} {
        error "reorder: $chain_path lists chain [lindex $row 0] where chain $chain belongs"
    }
    set names {}
    if {$chain < 4} {
        foreach name $bank_order {
            lappend names u_bank$chain/$name
        }
    }
    foreach flop $order {
        lappend names [$flop getName]
    }
    if {[llength $names] != [lindex $row 2]} {
        error "reorder: chain $chain has [llength $names] flops, the list gives [lindex $row 2]"
    }
    set position 0
    foreach name $names {
        puts $chain_file "# $chain $position $name"
        incr position
    }
}
close $chain_file
puts "reorder: wrote $chain_path"
