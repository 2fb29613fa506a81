# Hand-off constraint timing

source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
set sdc $::env(TIMING_SDC)
set spef $::env(SPEF)

# Open the routed database, or the hand-off netlist alone
if {[info exists ::env(NETLIST)]} {
    open_netlist $::env(NETLIST) [list $corner]
    puts "handoff_sdc: $level netlist $::env(NETLIST) at $corner"
} else {
    open_stage final/6_final.odb [list $corner]
    puts "handoff_sdc: $level database $build_dir/final/6_final.odb at $corner"
}

# Read the parasitics before the constraints
# at_mean_arrival picks its reference register from the arrivals that it sees, so it must see the extracted ones, as in
# sign-off. The parasitics are read again afterwards, because a load set by the constraints is timed wrongly until then.
set ::clock_tree_built 1
read_spef $spef
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $messages unmatched]} {
    error "handoff_sdc: a constraint in $sdc matches nothing: $unmatched"
}
set_propagated_clock [all_clocks]
read_spef $spef
puts "handoff_sdc: read $sdc"

set figures [open $::env(OUT_FILE) w]
puts $figures "# $level $corner [file tail $sdc]"

# Record the reference register of each clock and its arrival
# A port delay given against a reference pin counts from that pin's late arrival for -max and its early arrival for -min.
set written_file $::env(OUT_FILE).sdc
write_sdc $written_file
set written [open $written_file]
set references [dict create]
foreach line [split [read $written] \n] {
    if {[regexp {_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict lappend references $clock $pin
    }
}
close $written
file delete $written_file
dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
        error "handoff_sdc: $clock counts its port delays from [llength $pins] reference pins"
    }
    set pin [get_pins [lindex $pins 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $figures [format "arrival %s %s %.3f %.3f" $clock [lindex $pins 0] $late $early]
    puts [format "handoff_sdc: %s arrival at %s, late %.3f ps, early %.3f ps" $clock [lindex $pins 0] $late $early]
}

# Worst slack of each clock, over every endpoint and over the port paths alone
proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    foreach {delay check} {max setup min hold} {
        set all [worst_slack $delay -to $clock_object]
        set inputs [worst_slack $delay -from [all_inputs -no_clocks] -to $clock_object]
        foreach {name slack} [list all $all inputs $inputs] {
            if {$slack ne ""} {
                puts $figures [format "slack %s %s %s %.3f" $clock $check $name $slack]
            }
        }
    }
}

# Output slack by the clock of each output's delay
foreach {delay check} {max setup min hold} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_name [$path target_clk]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    dict for {clock slack} $worst {
        puts $figures [format "slack %s %s outputs %.3f" $clock $check $slack]
    }
}

# Slack at every data port
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $figures [format "port %s %s %s" [get_full_name $port] $setup $hold]
}
close $figures
puts "handoff_sdc: wrote $::env(OUT_FILE)"
