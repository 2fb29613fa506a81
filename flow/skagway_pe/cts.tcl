# Top clock trees

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
source flow/skagway_pe/netlist.tcl
open_stage dft/3_3_dft.odb
read_top_constraints
restrict_cells

set block [ord::get_db_block]
set database [ord::get_db]

# Hold the SRAMs' clock pins back from the tree builder
# It would put them on a macro tree of their own, clocked well ahead of the registers. The banks stay on it, since
# their Liberty gives the insertion that the builder balances against.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "pe_dir_bank"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set port [clock_port $net 0]
        if {$port in $clock_ports} {
            lappend sram_clocks [list $iterm $port]
        }
    }
}
foreach entry $sram_clocks {
    [lindex $entry 0] disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held back"

# Release the control trees' nets while the trees are built
# The builder clones clock gates, and a clone's scan enable must join its tree's net, which stops on a held net
# (ODB-0373). Their buffers stay held, and the nets are held again once the trees stand.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}

# Build the register trees from LVT buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable

# Give each bank's clock pin a leaf buffer of its own, beside the pin, fed where its shared leaf is fed
# The builder hangs banks on leaves shared with clock gates, placed up to 100 um away, and their clock pins saw 100 to
# 250 ps of slew at the slow corner, which the banks' views, taken at an ideal edge, do not cover. The option that
# should cluster each macro alone (-macro_clustering_size 1) leaves the tree without sinks and crashes the builder.
set bank_master [$database findMaster BUFx12_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pe_dir_bank"} continue
    set pin [$inst findITerm clk]
    set shared_net [$pin getNet]
    set driver ""
    set sinks 0
    foreach iterm [$shared_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks == 1} continue
    set leaf [odb::dbInst_create $block $bank_master clkbuf_[$inst getName]]
    set leaf_net [odb::dbNet_create $block clknet_[$inst getName]]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [[$driver findITerm A] getNet]
    [$leaf findITerm Y] connect $leaf_net
    $pin disconnect
    $pin connect $leaf_net
    lassign [$pin getAvgXY] found pin_x pin_y
    $leaf setLocation $pin_x [expr {$pin_y - 2 * [$bank_master getHeight]}]
    $leaf setPlacementStatus PLACED
    puts "cts: [$inst getName]/clk from [$driver getName], shared with [expr {$sinks - 1}] more, to its own leaf"
}
repair_clock_nets
foreach net $held_nets {
    $net setDoNotTouch 1
}

# Leaf buffers of each ungated register tree, with their places
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} continue
    set drives_flops 0
    foreach iterm [[$output getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set drives_flops 1
            break
        }
    }
    if {!$drives_flops} continue
    set port [clock_port [$input getNet] 0]
    if {$port ne ""} {
        dict lappend leaves $port $inst
    }
}

# Hang each SRAM clock pin on its register tree, from a buffer beside the pin fed where the nearest leaf is fed
set buffer_master [$database findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach leaf [dict get $leaves $port] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $port, beside leaf [$nearest getName]"
    incr index
}
global_connect

# Scan chains by clock leaf
source flow/skagway_pe/reorder.tcl

# Time against the built tree
# The constraints are read again, so that port budgets count from the registers' mean clock arrival. scan_en and
# test_mode are freed after that, so that repair covers the shift paths from each flop to the next one's scan input
# and the reset ports' bound through the bypassed synchronizers. Their own paths are left out, since they change
# only between modes and sign-off holds them constant.
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Move each leaf buffer of the clock trees that stands away from its sinks to the middle of them
# The builder places a leaf at its branch point, not among its sinks. With the placer's spread into the strips beside
# the banks, a PAT entry's leaf stood 30 um from sinks spread over 27 x 51 um, and its flops saw 120 ps at the typical
# corner against sign-off's 60 (run top-route-5). Moving only the leaves whose sinks read over 75 ps here left 15 pins
# at 60 to 64 ps after routing (top-route-6), since the estimate reads clock nets low: their leaves stood 15 to 30 um
# off sinks that read under 60 ps here. So every buffer that lies over 2 um outside its sinks' bounding box moves, and
# so does any buffer whose sinks read over 60 ps at the slow corner.
proc clock_net_sinks_box {net} {
    set driver ""
    set leaf 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {$driver eq "" || !$leaf || [llength [$net getBTerms]]} {
        return {}
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list $driver [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

set micron [$block getDbUnitsPerMicron]
set slow_nets [dict create]
foreach entry [slow_clock_pins 60] {
    dict set slow_nets [[[lindex $entry 2] getNet] getId] 1
}
set moved 0
set moved_outside 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set box [clock_net_sinks_box $net]
    if {![llength $box]} continue
    lassign $box driver x_min y_min x_max y_max
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    lassign [$driver getLocation] old_x old_y
    set outside [expr {max($x_min - $old_x, $old_x - $x_max, $y_min - $old_y, $old_y - $y_max)}]
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    set slow [dict exists $slow_nets [$net getId]]
    if {$outside <= 2 * $micron && !$slow} continue
    if {abs($x - $old_x) + abs($y - $old_y) < 3 * $micron} continue
    $driver setLocation $x $y
    incr moved
    if {$outside > 2 * $micron} {
        incr moved_outside
    }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $moved clock buffers moved to the middle of their sinks, $moved_outside of them from outside the sinks' box; [llength [slow_clock_pins 60]] clock pins now over 60 ps at the slow corner"
report_clock_figures $stage_dir/clocks_before_repair.figures

# Repair setup, then hold, over both corners
# Gate cloning is left out: a clone takes its inputs from the original's nets, and on a control tree's held net that
# stops repair (ODB-0373 on test_mode_tree_0_1, run release-2). Releasing those nets instead let repair try to buffer
# in front of a held tree buffer, which stopped it as well (RSZ-3006, run release-3).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
repair_hold $::env(HOLD_MARGIN)

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_figures $stage_dir/clocks.figures

# Clock pins over sign-off's slew limit of 60 ps, here at the slow corner, where slew is larger than at the typical
# corner that sign-off judges. report_check_types lists no clock-path slew limit, so each clock net's pins are read.
set slow_pins [lsort -real -decreasing -index 1 [slow_clock_pins 60]]
set worst {}
foreach entry [lrange $slow_pins 0 9] {
    lappend worst [format "%s %.1f" [lindex $entry 0] [lindex $entry 1]]
}
puts "cts: [llength $slow_pins] clock pins over 60 ps of slew at the slow corner, the worst: [join $worst {, }]"
report_clock_skew > $stage_dir/skew.rpt
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_stage 4_cts
save_stage 4_cts
