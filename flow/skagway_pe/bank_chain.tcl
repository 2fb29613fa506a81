# Bank scan segment

read_db $::env(BANK_DATABASE)
set block [ord::get_db_block]

# Next element of the segment behind a net, through buffers and inverters only
proc next_links {net} {
    set links {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out"} {
            lappend links port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            lappend links $iterm
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
            lappend links $iterm
        }
    }
    return $links
}

# Walk from scan_in to scan_out
set net [[$block findBTerm scan_in] getNet]
set flops {}
set inversions 0
set pending {}
while {1} {
    set links [next_links $net]
    if {"port" in $links} break
    set chosen ""
    foreach link $links {
        if {[[$link getMTerm] getName] eq "SI"} {
            set chosen $link
            break
        }
    }

    # A hold buffer or inverter may lie between two flops: follow the one that leads on to an SI pin or the port
    if {$chosen eq ""} {
        foreach link $links {
            set output ""
            foreach candidate [[$link getInst] getITerms] {
                if {[$candidate isOutputSignal]} { set output $candidate }
            }
            if {$output ne "" && [$output getNet] ne "NULL" && [llength [next_links [$output getNet]]]} {
                set chosen $link
                break
            }
        }
    }
    if {$chosen eq ""} {
        error "bank chain: the segment ends at net [$net getName] short of scan_out"
    }
    set inst [$chosen getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops [$inst getName]
        incr inversions
        set net [[$inst findITerm QN] getNet]
    } else {
        if {[string match INV* $master]} { incr inversions }
        set net [[$inst findITerm Y] getNet]
    }
    if {[llength $flops] > 100000} {
        error "bank chain: no end found"
    }
}

# Write the segment
set file [open $::env(OUT_FILE) w]
puts $file "length [llength $flops]"
puts $file "inversions $inversions"
foreach name $flops {
    puts $file "flop $name"
}
close $file
puts "bank chain: [llength $flops] flops, $inversions inversions, written to $::env(OUT_FILE)"
