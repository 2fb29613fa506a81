# Scan links into the synchronizer first stages of a routed top
# Run by scripts/worst_paths.py, one mode and corner a session, since with several corners loaded the fast delays
# took the slow ones. Reads the top's final database and the sign-off run's parasitics of the corner.

source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
# DATABASE counts from the build folder; scripts/worst_paths.py gives the final database and the sign-off's SPEF.
open_stage $::env(DATABASE) [list $corner]

# The committed constraints of the mode, with the clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "none"} {
    puts "paths: $mode $corner: no parasitics read, so the figures below are estimates of a trial run"
} else {
    read_spef $::env(SPEF)
}
set_cmd_units -time ps -capacitance fF
puts "paths: $mode $corner: read [llength [get_cells *]] instances, [llength [all_clocks]] clocks"

# Hold and setup at the scan input of every synchronizer first stage, with the cell that drives it
set first_stages [get_cells {u_fwq.u_*_sync.first_stage* u_apb.u_*_sync.first_stage*}]
set file [open $out_dir/${mode}_${corner}_links.txt w]
puts $file "# pin hold_slack_ps setup_slack_ps hold_startpoint driver driver_master"
set count 0
foreach stage $first_stages {
    set pin [get_pins -of_objects $stage -filter "lib_pin_name == SI"]
    if {[llength $pin] != 1} {
        error "paths: [get_full_name $stage] has no scan input"
    }
    set slacks {}
    set start -
    foreach delay {min max} {
        set ends [find_timing_paths -path_delay $delay -to $pin]
        if {[llength $ends] == 1} {
            lappend slacks [format %.1f [get_property [lindex $ends 0] slack]]
            if {$delay eq "min"} {
                set start [get_full_name [get_property [lindex $ends 0] startpoint]]
            }
        } else {
            lappend slacks unchecked
        }
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set driver_cell [expr {$driver eq "" ? "-" : [get_full_name [get_cells -of_objects $driver]]}]
    set driver_master [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts $file "[get_full_name $pin] [lindex $slacks 0] [lindex $slacks 1] $start $driver_cell $driver_master"
    incr count
}
close $file
puts "paths: $count first-stage scan inputs in $out_dir/${mode}_${corner}_links.txt"
