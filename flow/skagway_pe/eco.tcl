# Top repair round on the routed database, timed on its extracted parasitics
# Global-route estimates read the top's setup up to 77 ps better than extraction did, so the last repairs are made
# against the extracted parasitics. They change only threshold flavors: an LVT cell and its SLVT twin share their
# footprint and pins, so no cell moves and no wire changes. A round that also resized, buffered and legalized, and
# routed the touched nets again, stopped three times in the router on pins without an access point (DRT-1231), on
# nets that it had not touched; a later step that resized 13 cells in place stopped on the same pins in the same
# order (runs/top-route-4.rst).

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

# Parasitics from the extraction session, at each corner
foreach corner [sta::scenes] {
    read_spef -corner $corner $stage_dir/5_2_route.spef
}
report_clock_figures $stage_dir/clocks_before_repair.figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_before_repair.rpt
report_stage 5_3_before_repair

set block [ord::get_db_block]
set database [ord::get_db]

# Every instance's master before repair, with its footprint
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Twin of an LVT cell in another threshold flavor (R or SL), or nothing
proc flavor_twin {master_name flavor} {
    if {![string match *_ASAP7_75t_L $master_name]} {
        return ""
    }
    set twin [string range $master_name 0 end-1]$flavor
    if {[$::database findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Swap one instance of the timer to its SLVT twin
# Instances are passed as objects, since names with indices do not match as patterns.
proc swap_to_slvt {inst} {
    if {![llength $inst]} {
        return 0
    }
    set twin [flavor_twin [get_property $inst ref_name] SL]
    if {$twin eq "" || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        return 0
    }
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    return 1
}

# Clock pins near sign-off's slew limit of 60 ps at the typical corner: the buffer that drives each such net takes its
# SLVT twin. Slew at the slow corner, where repair times, ran about 1.2 times the typical one on the routed top
# (top-route-6), so 62 ps here stands for about 52 there. The first routed top had a pclk leaf net at 208 ps at the
# typical corner, which repair_design leaves alone, since it never touches a clock net.
set slow_pins [slow_clock_pins 62]
set swapped 0
foreach net [lsort -unique [lmap entry $slow_pins {get_full_name [get_nets -of_objects [get_pins [lindex $entry 0]]]}]] {
    foreach driver [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
        incr swapped [swap_to_slvt [get_cells -of_objects $driver]]
    }
}
puts "eco: [llength $slow_pins] clock pins over 62 ps of slew at the slow corner; $swapped clock drivers to SLVT"

# Drivers of nets over their slew or capacitance limit, with a 10% margin, take their SLVT twin
set_max_transition 288 [current_design]
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical_margin.rpt
set file [open $stage_dir/electrical_margin.rpt]
set report [read $file]
close $file
set swapped 0
set seen [dict create]
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $seen $cell]} continue
        dict set seen $cell 1
        incr swapped [swap_to_slvt [get_cells -of_objects $driver]]
    }
}
set_max_transition 320 [current_design]
puts "eco: [dict size $seen] drivers of nets near their slew or capacitance limit; $swapped to SLVT"

# Setup, by threshold flavor alone: every LVT cell on a path short of a 10 ps margin takes its SLVT twin, a pass at a
# time, until no such path is left or a pass finds nothing to swap. repair_timing's own flavor swap crashed here, in
# the global router's callback on swapMaster.
for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max 10 -group_path_count 5000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set swapped 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cell]} {
                incr swapped [swap_to_slvt $cell]
            }
        }
    }
    puts [format "eco: setup pass %d, %d paths under 10 ps, worst %.1f ps, %d cells to SLVT" $pass [llength $paths] \
        [get_property [lindex $paths 0] slack] $swapped]
    if {!$swapped} break
}

# Delay the clock gate branch of window 1, which holds a port register
# Chain 0 ends on u_ingress.g_window[1].mask[30], so in func that register launches to scan_out[0] and counts among
# clk's port registers. Its clock gate branch reached it 76 ps before their mean at the slow corner in run
# release-2.0, against sign-off's bound of 5% of the period. The gate and the branch's two buffer levels take their
# RVT twins, which share footprint and pins with the LVT cells, so no wire changes. That delayed the branch by 32 ps
# at the slow corner and 11 ps at the fast one, and the branch's registers keep large setup slack.
set rvt_swapped 0
foreach name {u_ingress.g_window[1].u_gate.u_cell clkbuf_0_u_ingress.g_window[1].u_gate.gated_clock
              clkbuf_3_4_0_u_ingress.g_window[1].u_gate.gated_clock} {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
        error "eco: no instance $name on the window 1 clock branch"
    }
    set master [get_property $inst ref_name]
    set twin [flavor_twin $master R]
    if {$twin eq ""} {
        error "eco: $name is $master, which has no RVT twin"
    }
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    incr rvt_swapped
}
puts "eco: $rvt_swapped cells of the window 1 clock branch to RVT"

# Stop on any change of footprint: every changed instance must keep its width, height and pins
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set before [dict get $masters $name]
    set master [$inst getMaster]
    if {$before eq [$master getName]} continue
    set old [$database findMaster $before]
    set twin [expr {[string match *_R [$master getName]] ? [string range [$master getName] 0 end-2] :
                    [string range [$master getName] 0 end-3]}]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
        [string range $before 0 end-2] ne $twin} {
        error "eco: $name changed from $before to [$master getName], which is not its SLVT or RVT twin"
    }
    incr changed
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco: repair added or removed instances"
}
puts "eco: $changed instances to another threshold flavor, none moved, no wire changed"

# Timing after the round, on the extracted parasitics
report_clock_figures $stage_dir/clocks.figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_stage 5_3_eco
save_stage 5_3_eco
