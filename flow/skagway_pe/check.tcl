# Floorplan and scan targets of the top

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "check: $::env(DATABASE)"

# Print one result and count the failures
set failures 0
proc result {passed text} {
    puts "check: [expr {$passed ? "pass" : "FAIL"}] $text"
    if {!$passed} { incr ::failures }
}

proc microns {value} {
    return [expr {double($value) / $::micron}]
}

# Outline: a rectangle of 1.4:1 with the long side south
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $::env(ASPECT_RATIO)) <= 0.02}] \
    [format "outline: core %.3f x %.3f um, %.3f:1 against %s:1, long side south" $core_width $core_height $aspect $::env(ASPECT_RATIO)]

# Utilization: cells of both levels and SRAMs over the core, with the cells as synthesized
set figures_file [open $::env(BUILD_DIR)/floorplan/2_1_floorplan.figures]
regexp {cell_area_um2 ([0-9.]+)} [read $figures_file] -> cell_area
close $figures_file
set stat_file [open $::env(BANK_STAT)]
regexp {Chip area for module '\\pe_dir_bank': ([0-9.]+)} [read $stat_file] -> bank_content
close $stat_file
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "pe_dir_bank"} {
        set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set content [expr {$cell_area + $sram_area + 4 * $bank_content}]
set utilization [expr {$content / ($core_width * $core_height)}]
result [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 0.01}] \
    [format "utilization at the floorplan: %.1f%% against %.0f%% (%.1f um2 of cells, SRAMs and bank contents)" \
        [expr {100 * $utilization}] [expr {100 * $::env(CORE_UTILIZATION)}] $content]

# Placed cells, taps and macro footprints over the core, for the record
set placed 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
puts [format "check: note placed cells, taps and macro footprints fill %.1f%% of the core" \
    [expr {100 * $placed / ($core_width * $core_height)}]]

# Banks: side by side along the north edge, bank 0 west, unmirrored so that their pins face south
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pe_dir_bank"} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
result [expr {$banks eq {u_bank0 u_bank1 u_bank2 u_bank3}}] "banks: $banks"
set previous_x -1
set bank_bottom [$core yMax]
foreach name $banks {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
    result [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax] && [$box xMin] > $previous_x}] \
        [format "bank %s %s at x %.3f, top at the core's north edge" $name [$inst getOrient] [microns [$box xMin]]]
    set previous_x [$box xMin]
}

# Queue SRAMs east of the banks' middle and below them, in two stacks whose pins face each other
# The SRAM's pins lie on its west edge unmirrored, so the west stack is mirrored and the east stack is not.
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    if {![string match u_fwq.* $name]} continue
    set box [$inst getBBox]
    set expected [expr {[string match *command* $name] ? "MY" : "R0"}]
    result [expr {[$inst getOrient] eq $expected && [$box xMin] > $core_middle && [$box yMax] <= $bank_bottom}] \
        [format "queue SRAM %s %s at (%.3f %.3f), east and below the banks" $name [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]]]
}
set command_x {}
set reply_x {}
foreach inst $macros {
    if {[string match u_fwq.u_command* [$inst getName]]} { lappend command_x [[$inst getBBox] xMax] }
    if {[string match u_fwq.u_reply* [$inst getName]]} { lappend reply_x [[$inst getBBox] xMin] }
}
result [expr {[llength $command_x] == 2 && [llength $reply_x] == 2 && [tcl::mathfunc::max {*}$command_x] < [tcl::mathfunc::min {*}$reply_x]}] \
    "queue SRAMs: command stack west of the reply stack, with a channel between their pins"

# PAT SRAM across the middle, below the banks
foreach inst $macros {
    if {![string match u_pat_sram.* [$inst getName]]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    result [expr {abs($centre - $core_middle) <= 0.1 * [$core dx] && [$box yMax] <= $bank_bottom && [$inst getOrient] in {R0 MY}}] \
        [format "PAT SRAM %s %s at (%.3f %.3f), across the middle below the banks" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]]]
}

# Keep-outs: no cell inside any macro's halo
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
            [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            if {$intruders < 5} { puts "check: [$inst getName] lies in the keep-out of [$macro getName]" }
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "keep-outs: $intruders cells within $::env(MACRO_HALO) um of a macro"

# Pin sides: ring stop in the middle of the south edge, messages either side, firmware east, APB and test west
set die [$block getDieArea]
set third [expr {0.30 * [$die dx]}]
set middle [expr {[$die dx] / 2}]
set misplaced {}
set signal_ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$term getName]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side north
    }
    if {[regexp {^(rq|rs)_} $name]} {
        set passed [expr {$side eq "south" && abs($x - $middle) <= $third / 2}]
    } elseif {[regexp {^sn_} $name]} {
        set passed [expr {$side eq "south" && $x < $middle - $third / 2}]
    } elseif {[regexp {^sa_} $name]} {
        set passed [expr {$side eq "south" && $x > $middle + $third / 2}]
    } elseif {[regexp {^(fc|fr)_} $name]} {
        set passed [expr {$side eq "east"}]
    } else {
        set passed [expr {$side eq "west"}]
    }
    if {!$passed} { lappend misplaced "$name ($side)" }
}
result [expr {[llength $misplaced] == 0}] "pin sides: [llength $misplaced] of $signal_ports ports off their edge [lrange $misplaced 0 4]"

# Routing layers: signals up to M7 in the flow's settings and the pins, the supply mesh above them
regexp {^M(\d+)-M(\d+)$} $::env(SIGNAL_LAYERS) -> lowest highest
result [expr {$highest <= 7}] "signal layers $::env(SIGNAL_LAYERS), none above M7"
set high_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} continue
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins }
        }
    }
}
result [expr {$high_pins == 0}] "signal pins: $high_pins above M7"
regexp {^M(\d+)-M(\d+)$} $::env(SUPPLY_LAYERS) -> mesh_bottom mesh_top
foreach net_name {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
        }
    }
    set layers [lsort -dictionary [dict keys $layers]]
    result [expr {"M$mesh_bottom" in $layers && "M$mesh_top" in $layers}] \
        "supply $net_name on [join $layers {, }], mesh on $::env(SUPPLY_LAYERS)"
}

# Scan: every flop a scan flop but the reset synchronizers, scan enable and clock gates' test enable on scan_en
set plain_flops {}
set reset_flops 0
set scan_flops 0
set enables_off 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} { lappend plain_flops [$inst getName] }
    if {[string match DFFASR* $master]} { incr reset_flops }
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [$net getName] ne "scan_en"} { incr enables_off }
        if {[string match SDFH* $master]} { incr scan_flops } else { incr gates }
    }
}
result [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
    "scan flop swap: $scan_flops scan flops, [llength $plain_flops] plain flops left [lrange $plain_flops 0 2]"
puts "check: note $reset_flops flops with asynchronous reset stay plain, since no scan flop has one"
result [expr {$enables_off == 0}] "scan enable: $scan_flops flops and $gates clock gates, $enables_off not on scan_en"

if {$failures} {
    puts "check: failed, targets missed: $failures"
    exit 1
}
puts "check: passed"
