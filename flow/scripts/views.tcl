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

# Characterize the data inputs at the slew limit that the view then sets on them
# The model's constraints are scalars taken at one input slew. The slow and typical views take them at the limit, so
# that setup into the block is never better than flat timing finds it; the fast view takes them at an ideal edge, so
# that hold is never better either.
set input_slew_limit 60
set data_inputs [all_inputs -no_clocks]
set_input_transition [expr {$corner eq "fast" ? 0 : $input_slew_limit}] $data_inputs

# Liberty for this corner alone
# With several corners loaded, every view took the slow clock-to-output.
set view_file $stage_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view_file

# Give every data input the slew limit, so that the parent's repair keeps its nets within it
set limited_pins [dict create]
foreach port $data_inputs {
    dict set limited_pins [get_full_name $port] 1
}
set file [open $view_file]
set lines [split [read $file] \n]
close $file
set limited 0
set pin ""
set file [open $view_file w]
foreach line $lines {
    regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> pin
    puts $file $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $limited_pins $pin]} {
        puts $file "${indent}max_transition : $input_slew_limit;"
        incr limited
    }
}
close $file
if {$limited != [dict size $limited_pins]} {
    error "views: slew limit on $limited of [dict size $limited_pins] data inputs"
}
puts "views: wrote $view_file, data inputs characterized at [expr {$corner eq "fast" ? 0 : $input_slew_limit}] ps and limited to $input_slew_limit ps"

# Abstract LEF, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
    puts "views: wrote $stage_dir/$level.lef"
}
