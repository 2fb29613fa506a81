# Flat timing of the top and its banks

set corner $::env(CORNER)
set mode $::env(MODE)
set suffix [dict get {slow SS fast FF} $corner]
puts "flat: corner $corner ($suffix), mode $mode, task $::env(TASK)"

# Read the libraries of one corner
# The SRAMs have a typical view only, which serves every corner.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${family}_${flavor}_${suffix}_nldm_*]] 0]
    }
}
foreach sram {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $library/$sram.lib
}

# Link both levels
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design skagway_pe
set banks [lsort [lmap bank [get_cells -filter "ref_name == pe_dir_bank" *] {get_full_name $bank}]]
puts "flat: bank instances [llength $banks]: $banks"
if {[llength $banks] != 4} {
    error "flat: expected four pe_dir_bank instances"
}

# Read each level's parasitics, the bank's once for each copy
proc read_parasitics {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}
if {$::env(TOP_SPEF) ne ""} {
    read_parasitics $::env(TOP_SPEF)
    puts "flat: read $::env(TOP_SPEF)"
} else {
    puts "flat: no parasitics for the top level"
}
foreach bank $banks {
    read_parasitics $::env(BANK_SPEF) -path $bank
    puts "flat: read $::env(BANK_SPEF) for $bank"
}

# Count the drivers left without parasitics, apart from outputs that drive no load
# Extraction writes nothing for a net without loads, such as a dummy clock load's output.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        # A pin on no net gives the name NULL here, which is a dangling output too
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unannotated
            if {$unannotated <= 20} {
                puts "flat: no parasitics on the net of $name"
            }
        } else {
            incr dangling
        }
    }
}
puts "flat: drivers without parasitics $unannotated, outputs without a load $dangling"

# Constraints, with the clocks propagated through both trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_cmd_units -time ns
puts "flat: read $::env(SDC)"

# Clock insertion delay at every register and macro clock pin of both levels
if {$::env(TASK) eq "clocks"} {
    set clocked {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [all_registers -clock_pins -clock $clock]
        puts "flat: clock $name reaches [llength $pins] register and macro clock pins"
        foreach pin $pins {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            puts "pin $name [get_full_name $pin] [expr {$late eq "" ? "none" : $late}] [expr {$early eq "" ? "none" : $early}]"
            dict set clocked [get_full_name $pin] 1
        }
    }

    # List the clock pins that no clock reaches
    set every [all_registers -clock_pins]
    puts "flat: [llength $every] register and macro clock pins in all"
    foreach pin $every {
        if {![dict exists $clocked [get_full_name $pin]]} {
            puts "unclocked [get_full_name $pin]"
        }
    }
}

# Setup and hold across the hierarchy
if {$::env(TASK) eq "timing"} {
    puts "timing setup_wns [worst_slack -max]"
    puts "timing setup_tns [total_negative_slack -max]"
    puts "timing hold_wns [worst_slack -min]"
    puts "timing hold_tns [total_negative_slack -min]"
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap} -digits 3
    report_checks -path_delay min -digits 3
}
