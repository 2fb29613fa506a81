# Layer RC check on a routed top

# Check the case before the long load
# RC_VALUES is platform, fit (this flow's layer_rc.tcl) or a Tcl file of set_layer_rc commands.
set rc_case $::env(RC_CASE)
set rc_values $::env(RC_VALUES)
if {$rc_case ni {spef groute groute_database placement}} {
    error "layer_rc_check: RC_CASE must be spef, groute, groute_database or placement, not $rc_case"
}
if {$rc_values ni {platform fit} && ![file isfile $rc_values]} {
    error "layer_rc_check: RC_VALUES must be platform, fit or a file, not $rc_values"
}
if {$rc_case eq "spef" && ![file isfile $::env(RC_SPEF)]} {
    error "layer_rc_check: no extraction at $::env(RC_SPEF)"
}

source flow/scripts/open.tcl
source flow/skagway_pe/open.tcl
open_stage $::env(RC_DATABASE)
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Wire values of the case
if {$rc_values eq "fit"} {
    source flow/skagway_pe/layer_rc.tcl
} elseif {$rc_values ne "platform"} {
    source $rc_values
}
puts "layer_rc_check: $rc_case with $rc_values values on $::env(RC_DATABASE)"

# Parasitics of the case
switch $rc_case {
    spef {
        foreach corner [sta::scenes] {
            read_spef -corner $corner $::env(RC_SPEF)
        }
    }
    groute {
        # Take out the detailed wires in this session, and route the placement again as the global-route stage does
        # The pin access points stay from the database.
        set destroyed 0
        foreach net [[ord::get_db_block] getNets] {
            set wire [$net getWire]
            if {![$net isSpecial] && $wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        puts "layer_rc_check: $destroyed wires taken out"
        set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
        set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
        global_route -congestion_iterations 50 -allow_congestion -verbose
        estimate_parasitics -global_routing -spef_file $stage_dir/estimate.spef
    }
    groute_database {
        # Read the guides kept in the database, which are the global-route stage's own after its repair
        set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
        estimate_parasitics -global_routing -spef_file $stage_dir/estimate.spef
    }
    placement {
        estimate_parasitics -placement -spef_file $stage_dir/estimate.spef
    }
}

# Report slack at both corners
set figures [open $stage_dir/figures.txt w]
foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {kind check} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        set line [format "%s %s %s worst_ps %.1f tns_ps %.1f" $rc_case $corner $kind $worst $total]
        puts $figures $line
        puts "layer_rc_check: $line"
    }
}
close $figures

# Report the worst endpoints
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $stage_dir/setup_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
    > $stage_dir/setup_fast.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $stage_dir/hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 100 \
    -format end -digits 1 > $stage_dir/setup_slow_all.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
    -fields {cap slew} -digits 1 > $stage_dir/setup_slow_path.rpt

# List the nets on near-critical paths
if {[info exists ::env(RC_NEAR_SLACK)]} {
    set listed 0
    set list_file [open $stage_dir/near_critical_nets.txt w]
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= $::env(RC_NEAR_SLACK)} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            puts $list_file [get_full_name $net]
            incr listed
        }
    }
    close $list_file
    puts "layer_rc_check: $listed nets with driver slack under $::env(RC_NEAR_SLACK) ps"
}

# Report chosen endpoints in full
if {[info exists ::env(RC_ENDPOINTS)]} {
    set index 0
    foreach pin $::env(RC_ENDPOINTS) {
        report_checks -path_delay max -corner slow -to [get_pins $pin] -format full_clock_expanded \
            -fields {cap slew net} -digits 1 > $stage_dir/endpoint_$index.rpt
        incr index
    }
}
puts "layer_rc_check: wrote $stage_dir"
