# Top global placement

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
open_stage scan/2_4_scan.odb
read_top_constraints
restrict_cells

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Stop on a macro that is not fixed, leaves the core, misses the manufacturing grid or overlaps another
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "gplace: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "gplace: macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "gplace: macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "gplace: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "gplace: [llength $macros] macros fixed inside the core, on grid and apart"

# Stop on a supply pin that is not on its supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {$open_supplies < 10} {
                puts "gplace: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "gplace: $open_supplies supply pins are not on their supply net"
}
puts "gplace: every supply pin is on its supply net"

# Take out synthesis's buffers, so that the placer sees the logic alone and repair builds each fan-out tree from
# placement. Synthesis strings a high fan-out net through a chain of BUFx2 cells: on the routed top a chain twelve
# deep behind one bank-select register was the worst setup path, 57.5 ps short at the slow corner.
# No clock tree, port buffer or chain exists yet, so every buffer here is synthesis's own.
set buffers_before [llength [get_cells -quiet -filter "ref_name =~ BUF*"]]
remove_buffers
set buffers_after [llength [get_cells -quiet -filter "ref_name =~ BUF*"]]
puts "gplace: removed [expr {$buffers_before - $buffers_after}] of $buffers_before synthesis buffers"

# Global placement, driven by timing, then legalized so that keep-outs can be held to it
global_placement -skip_io -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
estimate_parasitics -placement

# Stop on an unclocked register, a clock on a clock or a loop
# The reset ports have no input delay on purpose: a one-period maximum delay bounds them instead.
if {![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]} {
    error "gplace: the constraints leave registers unclocked or loops uncut"
}

# Stop on an unconstrained endpoint
# Scan inputs stay open until the chains are stitched, so they alone are let through.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoints [regexp -all -inline -line {^  \S+$} [utl::teeStringEnd]]
set open_scan_inputs [llength [lsearch -all -glob $endpoints */SI]]
set unconstrained [lsearch -all -inline -not -glob $endpoints */SI]
if {[llength $unconstrained]} {
    error "gplace: [llength $unconstrained] unconstrained endpoints, the first [string trim [lindex $unconstrained 0]]"
}
puts "gplace: every endpoint is constrained but $open_scan_inputs scan inputs that await their chains"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_stage 3_1_gplace
save_stage 3_1_gplace
