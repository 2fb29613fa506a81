# Top scan chains and spare cells

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
source flow/skagway_pe/netlist.tcl
open_stage place/3_place.odb

set block [ord::get_db_block]
set database [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Input terminal of the buffer that drives an output port, or NULL when no buffer does
proc port_buffer_input {bterm} {
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [[$driver getInst] findITerm A]
}

# Remove the cells behind a net that nothing reads any more, back to the first cell still in use
proc remove_dead_cone {net} {
    set dead_nets [list $net]
    while {[llength $dead_nets]} {
        set dead_net [lindex $dead_nets 0]
        set dead_nets [lrange $dead_nets 1 end]
        set read 0
        foreach iterm [$dead_net getITerms] {
            if {[$iterm isInputSignal]} {
                set read 1
            }
        }
        if {$read || [llength [$dead_net getBTerms]]} continue
        foreach iterm [$dead_net getITerms] {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend dead_nets [$input getNet]
                }
            }
            puts "dft: removed [$driver getName] ([[$driver getMaster] getName])"
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $dead_net
    }
}

# Order flops in strips from a start point, back and forth, so that each link is short
proc snake_order {flops start_x start_y} {
    set strip [expr {round(5.4 * $::micron)}]
    set entries {}
    set ys {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend entries [list $inst $x [expr {$y / $strip}]]
        lappend ys $y
    }
    if {![llength $entries]} {
        return {}
    }

    # Start in the strip nearest the start point, and go away from it
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set downward [expr {abs($start_y - $high) < abs($start_y - $low)}]
    set strips [lsort -integer -index 2 -unique $entries]
    set strip_list {}
    foreach entry $strips {
        lappend strip_list [lindex $entry 2]
    }
    if {$downward} {
        set strip_list [lreverse $strip_list]
    }

    set order {}
    set x_now $start_x
    foreach strip_index $strip_list {
        set members [lsort -integer -index 1 [lsearch -all -inline -index 2 -exact $entries $strip_index]]
        set west [lindex $members 0 1]
        set east [lindex $members end 1]
        if {abs($x_now - $east) < abs($x_now - $west)} {
            set members [lreverse $members]
        }
        foreach entry $members {
            lappend order [lindex $entry 0]
        }
        set x_now [lindex $members end 1]
    }
    return $order
}

# Sort the top's scan flops by clock domain
set domains [dict create clk {} fw_clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "dft: [$inst getName] is clocked from '$clock', not from a known clock port"
    }
    dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
    puts "dft: [llength $flops] scan flops on $clock"
}

# Read the bank's own segment, traced from its routed netlist
set bank_file [open $::env(BANK_CHAIN)]
set bank_length 0
set bank_inversions 0
set bank_order {}
foreach line [split [read $bank_file] \n] {
    if {[regexp {^length (\d+)} $line -> bank_length]} continue
    if {[regexp {^inversions (\d+)} $line -> bank_inversions]} continue
    if {[regexp {^flop (\S+)} $line -> name]} {
        lappend bank_order $name
    }
}
close $bank_file
if {$bank_length == 0 || [llength $bank_order] != $bank_length} {
    error "dft: no bank segment in $::env(BANK_CHAIN)"
}
puts "dft: bank segment of $bank_length flops with $bank_inversions inversions"

# Balance the six core chains, counting each bank's segment in its own chain
# Chains 0 to 3 take the flops nearest the banks, west to east; chains 4 and 5 the rest, west and east.
set core_flops [dict get $domains clk]
set core_total [expr {[llength $core_flops] + 4 * $bank_length}]
set chain_target [expr {$core_total / 6.0}]
set bank_chain_flops [expr {int(round($chain_target - $bank_length))}]
set by_height [lsort -integer -decreasing -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $core_flops]
set north [lrange $by_height 0 [expr {4 * $bank_chain_flops - 1}]]
set south [lrange $by_height [expr {4 * $bank_chain_flops}] end]
proc sort_by_x {flops} {
    return [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops]
}
set north [sort_by_x $north]
set south [sort_by_x $south]
set chain_flops {}
for {set chain 0} {$chain < 4} {incr chain} {
    set first [expr {$chain * $bank_chain_flops}]
    lappend chain_flops [lrange $north $first [expr {$first + $bank_chain_flops - 1}]]
}
set half [expr {[llength $south] / 2}]
lappend chain_flops [lrange $south 0 [expr {$half - 1}]]
lappend chain_flops [lrange $south $half end]
lappend chain_flops [dict get $domains fw_clk]
lappend chain_flops [dict get $domains pclk]
set chain_clocks {clk clk clk clk clk clk fw_clk pclk}

# Stitch each chain from its scan_in port, through its bank for chains 0 to 3, to its scan_out port
file mkdir $build_dir/scan
set chain_file [open $build_dir/scan/chains.txt w]
puts $chain_file "# chain clock length inversions scan_in scan_out"
set buffer_master [$database findMaster BUFx2_ASAP7_75t_L]
set chain_lines {}
set order_lines {}
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set flops [lindex $chain_flops $chain]
    set names {}

    # Find the net that feeds the first top flop
    if {$chain < 4} {
        set bank [$block findInst u_bank$chain]
        set net [[$bank findITerm scan_out] getNet]
        lassign [[$bank findITerm scan_out] getAvgXY] found x y
        foreach name $bank_order {
            lappend names u_bank$chain/$name
        }
    } else {
        # Buffer the unread scan input at its pin, since the RTL leaves it open
        set port_net [$scan_in getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block scan_in_$chain]
            $scan_in connect $port_net
        }
        set box [$scan_in getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
        set net [odb::dbNet_create $block scan_in_buffered_$chain]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    # Order the flops back from the scan_out pin, so that the chain ends beside it
    # scan_out has half a period in functional mode, so the long link, if any, is the one from scan_in.
    set out_box [$scan_out getBBox]
    set order [lreverse [snake_order $flops [$out_box xCenter] [$out_box yCenter]]]

    # Keep a synchronizer's first stage off both ends of the chain
    # At the end it would feed scan_out as well as its second stage, and at the start its one-period bound would
    # cover the path from scan_in.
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

    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
        lappend names [$inst getName]
    }

    # Drive the scan_out port's buffer from the chain's last flop
    # A scan_out that the RTL ties low comes straight from a tie cell, since placement takes out synthesis's buffers
    # and buffer_ports leaves constant outputs alone: the tie gives way to a port buffer of the chain's own.
    set buffer_input [port_buffer_input $scan_out]
    set old_net NULL
    if {$buffer_input eq "NULL"} {
        set port_net [$scan_out getNet]
        set tie [net_driver $port_net]
        if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]] || [llength [$port_net getITerms]] != 1} {
            error "dft: scan_out\[$chain\] has neither a port buffer nor a tie cell of its own"
        }
        odb::dbInst_destroy [$tie getInst]
        set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$port_buffer findITerm Y] connect $port_net
        set buffer_input [$port_buffer findITerm A]
    } else {
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
    }
    $buffer_input connect $net
    set port_buffer [$buffer_input getInst]
    $port_buffer setLocation [$out_box xCenter] [$out_box yCenter]
    $port_buffer setPlacementStatus PLACED
    if {$chain >= 4 && $old_net ne "NULL"} {
        remove_dead_cone $old_net
    }

    set length [expr {[llength $order] + ($chain < 4 ? $bank_length : 0)}]
    set inversions [expr {[llength $order] + ($chain < 4 ? $bank_inversions : 0)}]
    puts $chain_file [format "%d %s %d %d scan_in\[%d\] scan_out\[%d\]" $chain [lindex $chain_clocks $chain] \
        $length $inversions $chain $chain]
    lappend order_lines [list $chain $names]
    puts [format "dft: chain %d on %s, %d flops, %d inversions" $chain [lindex $chain_clocks $chain] $length $inversions]
}

# Write each chain's order from scan_in to scan_out, as comments that a reader of the chain rows skips
puts $chain_file "# order: chain position register"
foreach entry $order_lines {
    lassign $entry chain names
    set position 0
    foreach name $names {
        puts $chain_file "# $chain $position $name"
        incr position
    }
}
close $chain_file
puts "dft: wrote $build_dir/scan/chains.txt"

# Spare cells for the late change, beside the X3 registers that it reads
# Each group holds gates, two AO22 that serve as 2:1 multiplexers, and two scan flops, all in RVT.
set group_masters {NAND2xp5 NOR2xp33 INVx1 AND2x2 OR2x2 XOR2xp5 OAI21xp5 AOI21xp5 AO22x1 AO22x1 SDFHx1 SDFHx1}
set top_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr top_cells
}
set groups [expr {int(ceil(0.012 * $top_cells / [llength $group_masters]))}]

# Centre the spares on the X3 registers that the change reads
set eco_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_action\.x3_(is_writeback|cam_hit|hit_fw_eviction|directory_hit|requester_sharer)} [$inst getName]]} {
        lappend eco_registers $inst
    }
}
if {![llength $eco_registers]} {
    error "dft: no X3 registers found for the spares"
}
set centre_x 0.0
set centre_y 0.0
foreach inst $eco_registers {
    lassign [$inst getLocation] x y
    set centre_x [expr {$centre_x + $x}]
    set centre_y [expr {$centre_y + $y}]
}
set centre_x [expr {$centre_x / [llength $eco_registers]}]
set centre_y [expr {$centre_y / [llength $eco_registers]}]

# Spread them on a lattice around that centre, below the banks and clear of every macro
set core [$block getCoreArea]
set bank_bottom [$core yMax]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq "pe_dir_bank"} {
        set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
    }
}
set step_x [expr {round(2.16 * $micron)}]
set step_y [expr {round(1.08 * $micron)}]
set clearance [expr {round(2.16 * $micron)}]
set columns 24
set spare_count [expr {$groups * [llength $group_masters]}]
set rows [expr {int(ceil(double($spare_count) / $columns))}]
set left [expr {round($centre_x - $columns * $step_x / 2)}]
set bottom [expr {round(min($centre_y - $rows * $step_y / 2, $bank_bottom - $clearance - $rows * $step_y))}]
set bottom [expr {max($bottom, [$core yMin] + $clearance)}]
set sites {}
for {set row 0} {[llength $sites] < $spare_count && $row < 4 * $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$left + $column * $step_x}]
        set y [expr {$bottom + $row * $step_y}]
        set clear 1
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
                set clear 0
            }
        }
        if {$clear && $y < $bank_bottom - $clearance} {
            lappend sites [list $x $y]
        }
    }
}
if {[llength $sites] < $spare_count} {
    error "dft: room for [llength $sites] of $spare_count spare cells"
}

# Create the spares with every input tied low, and keep repair off the gates
# Spare flops hang on the core clock like any register and stay free, because the tree builder must be able to
# drive them.
set tie_master [$database findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set fixed_spares {}
set index 0
for {set group 0} {$group < $groups} {incr group} {
    set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
    set tie_net [odb::dbNet_create $block spare_tie_net_$group]
    [$tie findITerm L] connect $tie_net
    lassign [lindex $sites $index] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    foreach master_name $group_masters {
        set master [$database findMaster ${master_name}_ASAP7_75t_R]
        set spare [odb::dbInst_create $block $master spare_${group}_[string tolower $master_name]_$index]
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        lassign [lindex $sites $index] x y
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED
        if {![string match SDF* $master_name]} {
            lappend fixed_spares $spare
        }
        incr index
    }
    lappend fixed_spares $tie
}
puts [format "dft: %d spare cells in %d groups (%.2f%% of %d top cells) around the X3 registers at (%.1f %.1f) um" \
    $index $groups [expr {100.0 * $index / $top_cells}] $top_cells \
    [expr {$centre_x / $micron}] [expr {$centre_y / $micron}]]

# Connect the supplies before the gates and ties are marked, since global_connect skips marked cells
global_connect
foreach spare $fixed_spares {
    $spare setDoNotTouch 1
}

# Planned trees for the test controls
# Placement held them constant, so buffer_ports and repair_design passed them by and scan_en still drives every scan
# flop and clock gate straight from its pin.
read_top_constraints
restrict_cells
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
source flow/skagway_pe/control_trees.tcl
foreach port_name {scan_en test_mode} {
    build_control_tree $port_name $port_name
}

# Repair slew, capacitance and fanout on the test controls and the new scan links, then legalize the new cells
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_stage 3_3_dft
save_stage 3_3_dft
write_def $stage_dir/3_3_dft.def
