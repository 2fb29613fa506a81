# Top repair round on the routed database, timed on its extracted parasitics
# Global-route estimates read the top's setup up to 77 ps better than extraction did, so the last slew, capacitance,
# setup and hold repairs are made against the extracted parasitics, and only the nets that they touch are routed again.

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
source flow/skagway_pe/netlist.tcl
open_stage route/5_2_route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Free the test controls, so that repair covers the shift paths, and leave out their own paths, as at global route
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
restrict_cells
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Parasitics from the extraction session, at each corner
foreach corner [sta::scenes] {
    read_spef -corner $corner $stage_dir/5_2_route.spef
}
report_clock_figures $stage_dir/clocks_before_repair.figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_before_repair.rpt
report_stage 5_3_before_repair

set block [ord::get_db_block]

# Clock pins whose slew at the worst loaded corner is over a limit in ps, as a list of pin name, slew and terminal
# Nets of the clock trees carry the CLOCK signal type, leaf nets and clock-gate outputs included.
proc slow_clock_pins {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                lappend found [list [get_full_name $pin] $slew $iterm]
            }
        }
    }
    return $found
}

# Every instance's master, place and status, and every signal net's pins, before repair
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
}

# Repair slew and capacitance, then setup and hold, on the extracted parasitics
# The incremental router starts before the first change, as at global route.
global_route -start_incremental

# Clock pins near sign-off's slew limit of 60 ps at the typical corner: the buffer that drives each such net becomes
# the strongest clock buffer. Slew at the slow corner, where repair times, runs about 1.3 times the typical one, so
# 75 ps here stands for about 58 there. The first routed top had a pclk leaf net at 208 ps at the typical corner,
# which repair_design leaves alone, since it never touches a clock net.
set slow_clock_pins [slow_clock_pins 75]
set clock_drivers [dict create]
foreach entry $slow_clock_pins {
    set driver [net_driver [[lindex $entry 2] getNet]]
    if {$driver ne "NULL"} {
        dict set clock_drivers [[$driver getInst] getName] [$driver getInst]
    }
}
set strongest [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name inst} $clock_drivers {
    set master [[$inst getMaster] getName]
    if {[string match BUFx*_ASAP7_75t_L $master] && $master ne "BUFx12_ASAP7_75t_L"} {
        $inst swapMaster $strongest
        puts "eco: clock driver $name from $master to BUFx12_ASAP7_75t_L"
    } else {
        puts "eco: clock driver $name ($master) left as it is"
    }
}
puts "eco: [llength $slow_clock_pins] clock pins over 75 ps of slew at the slow corner, [dict size $clock_drivers] drivers"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}] -repair_tns 100
repair_hold 10

# Legalize only new and resized cells: every other cell is locked while the placer runs
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $instances $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Instances that are new, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances $name] ||
        [dict get $instances $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    }
}

# Nets to route again: those on a changed instance, and those whose pins changed
set reroute [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}
set destroyed 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [llength $changed] instances new, resized or moved; [dict size $reroute] nets to route again, $destroyed wires removed"

# Route the touched nets: globally, then in detail around the wires that stay
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
detailed_route -output_drc $stage_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [llength [regexp -all -inline {violation type} [read [set file [open $stage_dir/5_3_eco_drc.rpt]]]]]
close $file
puts "eco: $violations router violations"
check_antennas -verbose

# Timing after the round, on extracted parasitics for the untouched nets and estimates for the rest
report_clock_figures $stage_dir/clocks.figures
report_check_types -max_slew -violators > $stage_dir/slew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_stage 5_3_eco
save_stage 5_3_eco
