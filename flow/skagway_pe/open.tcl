# Top stage setup

# Swap the bank's slow view for the corner's own, since the flow's macro list is the same at every corner
rename liberty_files flow_liberty_files
proc liberty_files {corner} {
    set files {}
    foreach file [flow_liberty_files $corner] {
        if {[file tail $file] eq "pe_dir_bank_slow.lib"} {
            set file [file join $::env(BANK_VIEWS) pe_dir_bank_$corner.lib]
        }
        lappend files $file
    }
    return $files
}

# Read the functional constraints, and stop on any name in them that matches nothing
# scan_en stays held low as in sign-off, where it is a constant in both modes, so that its tree is never timed as data.
proc read_top_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(FLOW_SDC)
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|no valid objects).*$} $messages unmatched]} {
        error "[file tail $::stage_dir]: a constraint matches nothing: $unmatched"
    }
    source flow/skagway_pe/layer_rc.tcl
}
