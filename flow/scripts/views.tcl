# Abstract views

source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
open_stage final/6_final.odb [list $corner]

# Copy the constraints without the port drivers
# write_timing_model would count the clock port's driving cell into every arc, and the top adds its own drivers.
set source [open $::env(FLOW_SDC)]
set copy [open $stage_dir/views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

# Time the routed bank with its extracted parasitics
set ::clock_tree_built 1
read_constraints $stage_dir/views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/6_final.spef

# Liberty for this corner alone
# With several corners loaded, every view took the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib
puts "views: wrote $stage_dir/${level}_$corner.lib"

# Abstract LEF, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
    puts "views: wrote $stage_dir/$level.lef"
}
