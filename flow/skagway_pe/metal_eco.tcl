# Metal revision of the changed top

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
source flow/skagway_pe/netlist.tcl
source flow/skagway_pe/eco_route.tcl
open_stage final/6_final.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Timing of the changed top, on its extracted parasitics
foreach corner [sta::scenes] {
    read_spef -corner $corner $::build_dir/final/6_final.spef
}
report_clock_figures $stage_dir/clocks_base.figures
report_stage 5_3_base

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)
puts "metal eco: [llength $eco_changed] changed sink pins, [llength $eco_gates] spare gates in the plan"

# Free spares by function
# A spare is free while its output drives nothing and every input stays on its group's tie net.
proc function_of {master_name} {
    regsub {x[0-9]*(p[0-9]+)?f?$} [eco_route::flavor_base $master_name] {} function
    return $function
}
set spares [dict create]
set used_spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_tie* [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set free 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || !([string match spare_tie_net_* [$net getName]] || [$net getSigType] eq "CLOCK"))} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares [function_of [[$inst getMaster] getName]] $inst
    } else {
        incr used_spares
    }
}
set free_count 0
dict for {function insts} $spares {
    incr free_count [llength $insts]
}
puts "metal eco: $free_count free spares of [dict size $spares] functions, $used_spares already in use"

# Nets that carry the same signal as a net, through the buffers of a tree
# A signal that a tree distributes, such as a reset, is taken from the tree's net nearest the spare, not its root.
proc tree_nets {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                return [list $x $y]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return {}
}

proc nearest_net {nets x y} {
    set best [lindex $nets 0]
    set best_distance -1
    foreach net $nets {
        set location [driver_location $net]
        if {![llength $location]} continue
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Net in the database for a reference of the plan, the tree's net nearest a place where the signal is a tree's
proc plan_net {reference {x ""} {y ""}} {
    global block new_nets
    lassign $reference kind name pin
    switch $kind {
        frozen {
            set cell [get_cells -quiet $name]
            if {![llength $cell]} {
                error "metal eco: the changed top's $name is not in the database"
            }
            set net [[[sta::sta_to_db_inst $cell] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "metal eco: $name/$pin drives no net"
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        const {
            error "metal eco: the plan needs a constant $name, which no spare group offers without a new tie cell"
        }
        new {
            return [dict get $new_nets $name]
        }
        default {
            error "metal eco: unknown reference $reference"
        }
    }
    if {$x eq ""} {
        return $net
    }
    set nets [tree_nets $net]
    set chosen [nearest_net $nets $x $y]
    if {$chosen ne $net} {
        puts "metal eco: [$net getName] taken from [$chosen getName], the nearest of [llength $nets] nets of its tree"
    }
    return $chosen
}

# Route again the nets whose pins changed, and unchanged nets only where the router cannot read them back
# A routed wire that ends on a pin inside a router window with none of the pin's access points stops the detailed
# router with DRT-1231, on whichever such net it reaches first, touched or not. STRANDED=after routes the changed
# nets alone first, and on such a stop logs the router's line and routes every stranded net again with them;
# STRANDED=first takes them in from the start. A later stop costs that one net's wire and another attempt.
proc metal_eco_route {drc_report} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $eco_route::connections $name] || [dict get $eco_route::connections $name] ne [eco_route::net_pins $net]} {
            dict set changed $name $net
        }
    }
    set destroyed 0
    dict for {name net} $changed {
        incr destroyed [eco_route::destroy_wire $net]
    }
    puts "metal eco: [dict size $changed] changed nets to route again, $destroyed wires destroyed"
    set unchanged [dict create]
    proc take_stranded {changed unchanged_name} {
        upvar $unchanged_name unchanged
        set block [ord::get_db_block]
        set destroyed 0
        foreach name [dict keys $eco_route::stranded] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![dict exists $changed $name] && ![dict exists $unchanged $name]} {
                dict set unchanged $name $net
                incr destroyed [eco_route::destroy_wire $net]
            }
        }
        puts "metal eco: [dict size $eco_route::stranded] stranded nets, $destroyed of their wires destroyed"
    }
    if {$::env(STRANDED) eq "first"} {
        take_stranded $changed unchanged
    }
    global_route -end_incremental -congestion_report_file [file rootname $drc_report]_congestion.rpt

    set attempts $::env(ROUTER_ATTEMPTS)
    set stranded_taken [expr {$::env(STRANDED) eq "first"}]
    for {set attempt 1} {1} {incr attempt} {
        set begun [clock seconds]
        puts "metal eco: detailed routing, attempt $attempt, [clock format $begun -format %H:%M:%S]"
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        set stops [regexp -all -inline {[^\n]*Pin (\S+) does not have access point[^\n]*} $output]
        if {![llength $stops] || $attempt == $attempts} {
            error "metal eco: detailed routing failed on attempt $attempt: $message"
        }
        foreach {line name} $stops {
            puts "metal eco: attempt $attempt stopped after [expr {([clock seconds] - $begun) / 60}] minutes: [string trim $line]"
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "metal eco: the router stopped at $name, which is on no net"
            }
            set net [$iterm getNet]
            puts "metal eco: [$net getName] is [expr {[dict exists $changed [$net getName]] ? "changed" : "unchanged"}],\
                  [expr {[dict exists $eco_route::stranded [$net getName]] ? "" : "not "}]among the stranded nets"
            eco_route::destroy_wire $net
            dict set unchanged [$net getName] $net
        }
        if {!$stranded_taken} {
            take_stranded $changed unchanged
            set stranded_taken 1
        }
    }
    set file [open $drc_report]
    set violations [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
    set minutes [expr {([clock seconds] - $begun) / 60}]
    puts "metal eco: $violations router violations, $attempt attempts, $minutes minutes in the last detailed route,\
          [dict size $changed] changed and [dict size $unchanged] unchanged nets routed again"
    if {$violations} {
        error "metal eco: $violations router violations left, see [file tail $drc_report]"
    }
    check_antennas -verbose
    return [dict keys $changed]
}

# Open the change with the fill in place, since no cell moves
eco_route_start 1
set base_instances [dict size $eco_route::instances]

# Centre of the changed sinks
set sink_xs {}
set sink_ys {}
foreach item $eco_changed {
    set cell [get_cells -quiet [lindex $item 1]]
    if {![llength $cell]} {
        error "metal eco: changed register [lindex $item 1] is not in the database"
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    lappend sink_xs $x
    lappend sink_ys $y
}
set sink_centre [list [expr {[tcl::mathop::+ {*}$sink_xs] / [llength $sink_xs]}] \
    [expr {[tcl::mathop::+ {*}$sink_ys] / [llength $sink_ys]}]]

# Build the gates from the free spare of their function nearest their inputs' drivers
# Gates come in the plan's order, inputs first, so each gate's inputs already exist.
set new_nets [dict create]
set used {}
set index 0
foreach gate $eco_gates {
    lassign $gate net_name master_name output inputs source
    set function [function_of $master_name]
    set xs {}
    set ys {}
    foreach input $inputs {
        lassign $input pin reference
        if {[lindex $reference 0] eq "frozen"} {
            # A tree's signal is found everywhere, so it gives the spare no place
            set net [plan_net $reference]
            if {[llength [tree_nets $net]] > 1} continue
            set location [driver_location $net]
            if {[llength $location]} {
                lappend xs [lindex $location 0]
                lappend ys [lindex $location 1]
            }
        } elseif {[lindex $reference 0] eq "new"} {
            lassign [[lindex [dict get $used [lindex $reference 1]] 0] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    # A gate that reads only trees' signals goes beside the changed sinks
    if {![llength $xs]} {
        lassign $sink_centre want_x want_y
        lappend xs $want_x
        lappend ys $want_y
    }
    set want_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set want_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {![dict exists $spares $function] || ![llength [dict get $spares $function]]} {
        error "metal eco: no free spare $function for $source"
    }
    set best ""
    set best_distance 0
    foreach spare [dict get $spares $function] {
        lassign [$spare getLocation] x y
        set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    lassign [$best getLocation] spare_x spare_y
    set net [odb::dbNet_create $block metal_eco_net_$index]
    dict set new_nets $net_name $net
    dict set used $net_name [list $best]
    [$best findITerm $output] connect $net
    foreach input $inputs {
        lassign $input pin reference
        [$best findITerm $pin] connect [plan_net $reference $spare_x $spare_y]
    }
    $best setDoNotTouch 1
    puts [format "metal eco: %s (%s) at (%.2f %.2f) um for %s drives %s" [$best getName] [[$best getMaster] getName] \
        [expr {$spare_x / double($micron)}] [expr {$spare_y / double($micron)}] $source [$net getName]]
    incr index
}

# Move each changed sink to its new logic, and keep the nets that it leaves
set left_nets {}
foreach item $eco_changed {
    lassign $item kind name pin reference
    if {$kind ne "inst"} {
        error "metal eco: a changed output port ($name) is not handled"
    }
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        error "metal eco: changed register $name is not in the database"
    }
    set iterm [[sta::sta_to_db_inst $cell] findITerm $pin]
    set old_net [$iterm getNet]
    lassign [$iterm getAvgXY] found sink_x sink_y
    set new_net [plan_net $reference $sink_x $sink_y]
    $iterm disconnect
    $iterm connect $new_net
    if {$old_net ne "NULL"} {
        lappend left_nets $old_net
    }
    puts "metal eco: $name/$pin from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to [$new_net getName]"
}

# Tie the inputs of the gates that drive nothing now, back through their inputs, to the nearest tie-low cell
# The gates stay placed. Registers, macros, ties, spares and the control trees are never taken.
set tie_lows {}
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL"} {
            lappend tie_lows $inst
        }
    }
}
set tied 0
while {[llength $left_nets]} {
    set net [lindex $left_nets 0]
    set left_nets [lrange $left_nets 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver isDoNotTouch] || [regexp {^(DFF|SDF|ICG|TIE|DHL|DLL)} [$master getName]]} continue
    lassign [$driver getLocation] x y
    set nearest ""
    set nearest_distance 0
    foreach tie $tie_lows {
        lassign [$tie getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $tie
            set nearest_distance $distance
        }
    }
    set tie_net [[$nearest findITerm L] getNet]
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {![$iterm isInputSignal] || $input_net eq "NULL" || [$input_net isSpecial]} continue
        set held [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tie_net
        $input_net setDoNotTouch $held
        lappend left_nets $input_net
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    odb::dbNet_destroy $net
    puts [format "metal eco: %s (%s) drives nothing now, inputs tied to %s %.1f um away" [$driver getName] \
        [$master getName] [$nearest getName] [expr {$nearest_distance / double($micron)}]]
    incr tied
}
puts "metal eco: [dict size $used] spares used, $tied gates left placed with their inputs tied"

# No cell may be added, removed, moved or resized
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_route::instances $name]} {
        puts "metal eco: [$inst getName] was added"
        incr changed_cells
        continue
    }
    lassign [dict get $eco_route::instances $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        puts "metal eco: [$inst getName] changed master, place or orientation"
        incr changed_cells
    }
}
incr changed_cells [expr {$base_instances - [llength [$block getInsts]]}]
if {$changed_cells} {
    error "metal eco: $changed_cells cells added, removed, moved or resized"
}
puts "metal eco: no cell added, removed, moved or resized"

# Route the changed nets again
set routed [metal_eco_route $stage_dir/metal_eco_drc.rpt]
puts "metal eco: [llength $routed] changed nets routed again"
save_stage 5_3_eco
