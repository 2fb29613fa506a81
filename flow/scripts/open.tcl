# Stage setup

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Liberty of every flavor for one corner, the same files that the platform's config names
proc liberty_files {corner} {
    set library_dir $::platform/lib/NLDM
    set process [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach flavor {LVT SLVT RVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend files $library_dir/asap7sc7p5t_[format $group $flavor $process]
        }
    }
    return [concat $files $::env(MACRO_LIBS)]
}

# Read Liberty for the flow's corners, or for the one corner that a view needs
proc read_corners {corners} {
    # The platform's FF RVT simple-gate library lacks a few arcs of its SS twin, and each corner reads the SRAM view again.
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# Read the technology, cells and macros, then the synthesized netlist
proc open_netlist {netlist corners} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L SL R} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_corners $corners
    read_verilog $netlist
    link_design $::level
}

# Read an earlier stage's database
proc open_stage {database {corners {slow fast}}} {
    read_corners $corners
    read_db $::build_dir/$database
}

# Read the flow's constraints
# The flow times the functional mode with scan_en free, so that shift paths get hold repair too.
proc read_constraints {{sdc ""}} {
    read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
    unset_case_analysis [get_ports scan_en]
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Restrict the cells that repair may use
# RVT cells and the HB delay cells, which the platform bars with the other xp cells, serve hold repair alone.
proc restrict_cells {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7* */*_ASAP7_75t_R}]
}

# Repair hold with RVT and the delay cells freed
proc repair_hold {margin} {
    set hold_cells [get_lib_cells {*/*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    restrict_cells
}

# Pad the macros' inputs for hold, one RVT buffer at a time in front of each pin that still needs it
# repair_timing pads the shared input net, which costs setup at the far SRAMs, and after the tree it leaves paths alone
# whose input budget counts from a reference pin. Each pin is padded only while its setup keeps a reserve.
proc pad_macro_inputs {margin setup_reserve {parasitics -placement}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
            lappend pins $iterm
        }
    }
    set padded 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        estimate_parasitics $parasitics
        set inserted 0
        foreach iterm $pins {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < $setup_reserve} continue
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name hold_pad_$::hold_pads
            incr ::hold_pads
            incr inserted
        }
        puts "pad: pass $pass, $inserted macro inputs padded"
        incr padded $inserted
        if {$inserted == 0} break
    }
    return $padded
}
set ::hold_pads 0

# Figures of a stage: slack per corner, cells and area
proc report_stage {name} {
    set report [open $::stage_dir/$name.figures w]
    set corners [expr {[llength [all_clocks]] ? [sta::scenes] : {}}]
    foreach corner_name $corners {
        set scene [sta::find_scene $corner_name]
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set tns [sta::total_negative_slack_scene_cmd $scene max]
        puts $report [format "%s setup_wns_ps %.1f" $corner_name [sta::time_sta_ui $setup]]
        puts $report [format "%s setup_tns_ps %.1f" $corner_name [sta::time_sta_ui $tns]]
        puts $report [format "%s hold_wns_ps %.1f" $corner_name [sta::time_sta_ui $hold]]
    }
    set cells 0
    set area 0.0
    set slvt 0
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    puts $report "cells $cells"
    puts $report [format "cell_area_um2 %.1f" $area]
    puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
    close $report
    puts "figures: [string map {\n {; }} [string trim [read [set file [open $::stage_dir/$name.figures]]]]]"
    close $file
}

# Save the stage's database
proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    puts "flow: wrote $::stage_dir/$name.odb"
}
