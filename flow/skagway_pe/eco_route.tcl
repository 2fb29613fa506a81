# Top change routing

namespace eval eco_route {
    variable gcell 0
    variable access_points {}
    variable instances {}
    variable connections {}
    variable stranded {}
    variable filled 0
}

# Detailed-router windows that hold a coordinate, for one alignment of the window grid
# The router works in windows of seven gcells, and over its passes the window edges fall on every gcell edge. A
# point on an edge lies in both windows beside it.
proc eco_route::windows {coordinate offset} {
    variable gcell
    set index [expr {($coordinate / $gcell + $offset) / 7}]
    if {$coordinate % $gcell == 0 && ($coordinate / $gcell + $offset) % 7 == 0} {
        return [list [expr {$index - 1}] $index]
    }
    return $index
}

proc eco_route::pin_shapes {iterm} {
    set shapes {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

proc eco_route::on_pin {shapes layer x y} {
    foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        if {$name eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Access points of one instance pin
# The Tcl interface gives only the preferred point of each pin. The database keeps the points of one class of
# instances under consecutive ids, so the run of ids around the preferred one that belong to the same master pin and
# lie on this instance's pin are taken as its other points.
proc eco_route::pin_access_points {iterm shapes} {
    variable access_points
    set points {}
    lassign [[$iterm getInst] getLocation] x0 y0
    foreach preferred [$iterm getPrefAccessPoints] {
        set id [$preferred getId]
        lassign [dict get $access_points $id] mpin dx dy
        lappend points [list [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
        foreach step {-1 1} {
            for {set other [expr {$id + $step}]} {[dict exists $access_points $other]} {incr other $step} {
                lassign [dict get $access_points $other] other_mpin dx dy layer
                set x [expr {$x0 + $dx}]
                set y [expr {$y0 + $dy}]
                if {$other_mpin ne $mpin || ![on_pin $shapes $layer $x $y]} break
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Ends of every segment and via of a routed wire, as layer and point
proc eco_route::wire_ends {wire} {
    set ends {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set previous [list [$point x] [$point y]]
        while {[$iterator getNextShape $path_shape]} {
            set point [$path_shape cget -point]
            set here [list [$point x] [$point y]]
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend ends [list [[$via getBottomLayer] getName] {*}$here] [list [[$via getTopLayer] getName] {*}$here]
            } else {
                set layer [[$path_shape cget -layer] getName]
                lappend ends [list $layer {*}$previous] [list $layer {*}$here]
            }
            set previous $here
        }
    }
    return $ends
}

# Whether some window that holds a wire end on a pin holds none of that pin's access points
proc eco_route::out_of_reach {end points} {
    lassign $end layer x y
    for {set offset 0} {$offset < 7} {incr offset} {
        foreach column [windows $x $offset] {
            foreach row [windows $y $offset] {
                set reached 0
                foreach point $points {
                    lassign $point px py
                    if {$column in [windows $px $offset] && $row in [windows $py $offset]} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Routed nets with a wire end that the detailed router cannot read back
# A routed wire that ends on a pin inside a router window needs one of that pin's access points in the same window,
# or the router stops with DRT-1231 when it reads the net back. The route stage leaves such ends on pins that cross a
# gcell edge, most of them on the M2 strap inside an SDFHx1 scan pin, whose access points all sit near one end.
proc eco_route::stranded_nets {block} {
    variable gcell
    variable access_points
    set gcell [lindex [[$block getGCellGrid] getGridX] 1]
    set access_points [dict create]
    foreach point [$block getAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin ne "NULL"} {
            dict set access_points [$point getId] [list $mpin {*}[$point getPoint] [[$point getLayer] getName]]
        }
    }

    set nets [dict create]
    set pins 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set ends [wire_ends [$net getWire]]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set shapes [pin_shapes $iterm]
            set points {}
            foreach end $ends {
                if {![on_pin $shapes {*}$end]} continue
                if {![llength $points]} {
                    set points [pin_access_points $iterm $shapes]
                }
                if {[out_of_reach $end $points]} {
                    incr pins
                    dict set nets [$net getName] $net
                    break
                }
            }
        }
    }
    puts "eco_route: $pins pins on [dict size $nets] nets end a wire out of reach of their access points"
    return $nets
}

proc eco_route::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_route::flavor_base {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

proc eco_route::destroy_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# Open a change on the routed top
# Call this before the first change to the netlist or placement. The incremental global router must be started
# first, or cells that legalization moves keep routes that miss their pins.
# With keep_fill set, the fill stays, and eco_route_clear_fill takes it out only where new cells go.
proc eco_route_start {{keep_fill 0}} {
    set block [ord::get_db_block]
    set start [clock seconds]

    # Remove fill and decaps
    # Fill cells would block legalization, and decaps carry metal that could break spacing to new wires.
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {!$keep_fill && ([$master isFiller] || [string match DECAP* [$master getName]])} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    set eco_route::filled [expr {$removed > 0}]
    puts "eco_route: $removed fill and decap cells removed"

    # Find routed nets to route again regardless of change
    set eco_route::stranded [eco_route::stranded_nets $block]

    # Record every instance and the pins of every net
    set eco_route::instances [dict create]
    foreach inst [$block getInsts] {
        dict set eco_route::instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set eco_route::connections [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set eco_route::connections [$net getName] [eco_route::net_pins $net]
        }
    }

    # Start incremental global routing on the route stage's layers and reserve
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
    global_route -start_incremental
    puts "eco_route: started after [expr {[clock seconds] - $start}] s"
}

# Remove the fill within a box around each given instance, so that legalization finds room beside it
# The box spans the instance's width and margin microns on either side, over the row it stands in and one row above
# and below. The rows are filled again after routing.
proc eco_route_clear_fill {insts margin} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set boxes {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $margin * $micron}] [expr {$y - $row_height}] \
                           [expr {$x + [[$inst getMaster] getWidth] + $margin * $micron}] [expr {$y + 2 * $row_height}]]
    }
    set removed 0
    foreach fill [$block getInsts] {
        if {![[$fill getMaster] isFiller]} continue
        set box [$fill getBBox]
        foreach clear $boxes {
            lassign $clear x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $fill
                incr removed
                break
            }
        }
    }
    if {$removed} {
        set eco_route::filled 1
    }
    puts "eco_route: $removed fill cells removed around [llength $insts] new cells"
}

# Legalize new and resized cells with every other cell locked
proc eco_route_legalize {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $eco_route::instances $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $eco_route::instances $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Route every change since eco_route_start, and stop on any detailed-router violation
# The detailed router takes the route stage's layers and arguments. Nets that it cannot read back are found before
# the change, and should it still stop on a pin without an access point, that net's wire is destroyed too and the
# router is run again, a few times at most.
proc eco_route_finish {drc_report} {
    set block [ord::get_db_block]
    set start [clock seconds]

    # Sort the changed instances
    # A cell swapped in place for its twin of another threshold flavor keeps its pins, so its wires stay.
    set added {}
    set resized {}
    set moved {}
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $eco_route::instances $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $eco_route::instances $name] master location orient
        set now [[$inst getMaster] getName]
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $inst
        } elseif {[eco_route::flavor_base $master] ne [eco_route::flavor_base $now]} {
            lappend resized $inst
        } elseif {$master ne $now} {
            incr swapped
        }
    }
    set removed [expr {[dict size $eco_route::instances] + [llength $added] - [llength [$block getInsts]]}]
    puts "eco_route: [llength $added] instances added, $removed removed, [llength $resized] resized in place,\
          [llength $moved] moved, $swapped swapped to another flavor in place"

    # Destroy the wires of changed and stranded nets
    set changed [dict create]
    foreach inst [concat $added $resized $moved] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $eco_route::connections $name] || [dict get $eco_route::connections $name] ne [eco_route::net_pins $net]} {
            dict set changed $name $net
        }
    }
    set reroute $changed
    foreach name [dict keys $eco_route::stranded] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set reroute $name $net
        }
    }
    set destroyed 0
    dict for {name net} $reroute {
        incr destroyed [eco_route::destroy_wire $net]
    }
    puts "eco_route: [dict size $changed] changed nets and [expr {[dict size $reroute] - [dict size $changed]}]\
          stranded ones to route again, $destroyed wires destroyed"

    # Route the changed nets globally
    global_route -end_incremental -congestion_report_file [file rootname $drc_report]_congestion.rpt

    # Route in detail, again after a stop on a pin without an access point
    set attempts 3
    for {set attempt 1} {1} {incr attempt} {
        set begun [clock seconds]
        puts "eco_route: detailed routing, attempt $attempt, [clock format $begun -format %H:%M:%S]"
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt == $attempts} {
            error "eco_route: detailed routing failed on attempt $attempt: $message"
        }
        foreach {line name} $pins {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco_route: the router stopped at $name, which is on no net"
            }
            eco_route::destroy_wire [$iterm getNet]
            puts "eco_route: attempt $attempt stopped at $name after [expr {([clock seconds] - $begun) / 60}] minutes,\
                  wire of [[$iterm getNet] getName] destroyed"
        }
    }

    # Stop on any router violation left
    set file [open $drc_report]
    set violations [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
    set minutes [expr {([clock seconds] - $begun) / 60}]
    puts "eco_route: $violations router violations, $attempt attempts, $minutes minutes in the last detailed route"
    if {$violations} {
        error "eco_route: $violations router violations left, see [file tail $drc_report]"
    }
    check_antennas -verbose

    # Fill the rows again where fill was removed
    if {$eco_route::filled} {
        filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                          FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
        global_connect
        check_placement -verbose
    }
    return [dict keys $changed]
}
