# Top netlist queries

# Driver of a net, as an instance terminal, or NULL for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port behind a clock net, through clock gates and buffers
# With gated 0 the walk stops at the first clock gate and returns nothing.
proc clock_port {net {gated 1}} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input ne "NULL" && !$gated} {
            return ""
        }
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Worst setup and hold slack and total negative setup slack of each clock at each corner
proc report_clock_figures {file_name} {
    set figures [open $file_name w]
    foreach corner [sta::scenes] {
        foreach clock_object [all_clocks] {
            set clock [get_name $clock_object]
            foreach {delay label} {max setup min hold} {
                set worst ""
                set total 0.0
                foreach path [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
                                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set slack [sta::time_sta_ui [$path slack]]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                    if {$slack < 0} { set total [expr {$total + $slack}] }
                }
                if {$worst eq ""} continue
                puts $figures [format "%s %s %s_wns_ps %.1f" $corner $clock $label $worst]
                puts $figures [format "%s %s %s_tns_ps %.1f" $corner $clock $label $total]
            }
        }
    }
    close $figures
    set file [open $file_name]
    puts "clocks: [string map {\n {; }} [string trim [read $file]]]"
    close $file
}

# Clock pins whose slew at the worst loaded corner is over a limit in ps, as a list of pin name, slew and terminal
# Nets of the clock trees carry the CLOCK signal type, leaf nets and clock-gate outputs included.
proc slow_clock_pins {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                lappend found [list [get_full_name $pin] $slew $iterm]
            }
        }
    }
    return $found
}
