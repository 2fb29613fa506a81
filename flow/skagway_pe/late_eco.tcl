# Late change on the frozen routed top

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
restrict_cells

# Timing of the frozen top, on its extracted parasitics
foreach corner [sta::scenes] {
    read_spef -corner $corner $::build_dir/final/6_final.spef
}
report_clock_figures $stage_dir/clocks_frozen.figures
report_stage 5_3_frozen

set block [ord::get_db_block]
set database [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)
puts "late eco: [llength $eco_changed] changed sink pins, [llength $eco_gates] new gates in the plan"
set frozen_instances [llength [$block getInsts]]

# Net in the database for a reference of the plan
# A frozen gate or register is found by its name in the timer, since the database escapes the brackets.
proc plan_net {reference} {
    global block new_nets
    lassign $reference kind name pin
    switch $kind {
        frozen {
            set cell [get_cells -quiet $name]
            if {![llength $cell]} {
                error "late eco: the frozen netlist's $name is not in the database"
            }
            set net [[[sta::sta_to_db_inst $cell] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "late eco: $name/$pin drives no net"
            }
            return $net
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
        const {
            return [tie_net $name]
        }
        new {
            return [dict get $new_nets $name]
        }
    }
    error "late eco: unknown reference $reference"
}

# One tie cell of each value, beside the spares
set tie_nets [dict create]
proc tie_net {value} {
    global block database tie_nets spare_centre
    if {![dict exists $tie_nets $value]} {
        set master [$database findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set tie [odb::dbInst_create $block $master eco_tie_$value]
        set net [odb::dbNet_create $block eco_tie_net_$value]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
        $tie setLocation {*}$spare_centre
        $tie setPlacementStatus PLACED
        dict set tie_nets $value $net
    }
    return [dict get $tie_nets $value]
}

# Spare gates by function, with their places
# A spare serves a gate of the same function and pins, whatever its drive strength.
proc function_of {master_name} {
    regsub {x[0-9]*(p[0-9]+)?f?$} [eco_route::flavor_base $master_name] {} function
    return $function
}
set spares [dict create]
set spare_x 0
set spare_y 0
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_tie* [$inst getName]]} continue
    dict lappend spares [function_of [[$inst getMaster] getName]] $inst
    lassign [$inst getLocation] x y
    incr spare_x $x
    incr spare_y $y
    incr spare_count
}
if {!$spare_count} {
    error "late eco: no spare cells in the frozen database"
}
set spare_centre [list [expr {$spare_x / $spare_count}] [expr {$spare_y / $spare_count}]]
puts "late eco: $spare_count spare cells of [dict size $spares] functions around ([expr {[lindex $spare_centre 0] / double($micron)}], [expr {[lindex $spare_centre 1] / double($micron)}]) um"

# Open the change, keeping the fill outside the new cells' places
eco_route_start 1

# Build the new gates, from a spare where one of the same function lies free, else from a new cell
# Gates come in the plan's order, inputs first, so each gate's inputs already exist.
set new_nets [dict create]
set from_spares 0
set new_cells 0
set index 0
foreach gate $eco_gates {
    lassign $gate net_name master_name output inputs source
    set function [function_of $master_name]
    set net [odb::dbNet_create $block eco_net_$index]
    dict set new_nets $net_name $net

    # Places of the pins that the gate connects, for the choice of spare
    set xs {}
    set ys {}
    foreach input $inputs {
        lassign $input pin reference
        if {[lindex $reference 0] in {frozen port}} {
            set driver_net [plan_net $reference]
            foreach iterm [$driver_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    if {[llength $xs]} {
        set want_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set want_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    } else {
        lassign $spare_centre want_x want_y
    }

    set inst ""
    if {[dict exists $spares $function]} {
        set best ""
        set best_distance 0
        foreach spare [dict get $spares $function] {
            set pins_match 1
            foreach input $inputs {
                if {[$spare findITerm [lindex $input 0]] eq "NULL"} {
                    set pins_match 0
                }
            }
            if {!$pins_match || [$spare findITerm $output] eq "NULL"} continue
            lassign [$spare getLocation] x y
            set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            set inst $best
            dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
            incr from_spares
        }
    }
    if {$inst eq ""} {
        set master [$database findMaster $master_name]
        if {$master eq "NULL"} {
            error "late eco: no master $master_name for $source"
        }
        set inst [odb::dbInst_create $block $master eco_cell_$index]
        $inst setLocation [expr {round($want_x)}] [expr {round($want_y)}]
        $inst setPlacementStatus PLACED
        incr new_cells
    }
    [$inst findITerm $output] connect $net
    foreach input $inputs {
        lassign $input pin reference
        [$inst findITerm $pin] connect [plan_net $reference]
    }
    puts "late eco: [$inst getName] ([[$inst getMaster] getName]) for $source ($master_name) drives [$net getName]"
    incr index
}
global_connect

# Move each changed sink to its new logic, and keep the nets that it leaves
set left_nets {}
foreach item $eco_changed {
    lassign $item kind name pin reference
    if {$kind ne "inst"} {
        error "late eco: a changed output port ($name) is not handled"
    }
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        error "late eco: changed register $name is not in the database"
    }
    set iterm [[sta::sta_to_db_inst $cell] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [plan_net $reference]
    if {$old_net ne "NULL"} {
        lappend left_nets $old_net
    }
    puts "late eco: $name/$pin from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to [[plan_net $reference] getName]"
}

# Sweep the gates that drive nothing now, back through their inputs
# Only unheld logic gates and buffers go; registers, macros, ties, spares and the control trees stay.
set removed 0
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
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend left_nets [$iterm getNet]
        }
    }
    puts "late eco: [$driver getName] ([$master getName]) drives nothing now, removed"

    # Release held nets, such as a control tree's, while the gate leaves them
    set held {}
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$input_net isDoNotTouch]} {
            $input_net setDoNotTouch 0
            lappend held $input_net
        }
    }
    odb::dbInst_destroy $driver
    foreach held_net $held {
        $held_net setDoNotTouch 1
    }
    odb::dbNet_destroy $net
    incr removed
}
puts "late eco: $from_spares gates from spares, $new_cells new cells, $removed dead gates removed"

# Legalize the new cells with every other cell locked, and route the changed nets again
set placed_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_cell_* [$inst getName]] || [string match eco_tie_* [$inst getName]]} {
        lappend placed_cells $inst
    }
}
eco_route_clear_fill $placed_cells 2
eco_route_legalize
set routed [eco_route_finish $stage_dir/late_eco_drc.rpt]
puts "late eco: [llength $routed] nets routed again"

# Count what changed against the frozen database
set changed_instances [expr {$new_cells + $removed + $from_spares}]
puts [format "late eco: %d instances added, %d removed, %d spares rewired in place, of %d in the frozen database (%.3f%%)" \
    $new_cells $removed $from_spares $frozen_instances [expr {100.0 * $changed_instances / $frozen_instances}]]

# The final stage fills, extracts and times the changed top
save_stage 5_3_eco
