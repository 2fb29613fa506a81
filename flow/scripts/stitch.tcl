# Scan stitching

set block [ord::get_db_block]

# Scan flops whose SI is still free
set flops {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        lappend flops $inst
    }
}

# Start at the scan_in pin
set scan_in [$block findBTerm scan_in]
set net [$scan_in getNet]
lassign [[$scan_in getBBox] xCenter] x
set y [[$scan_in getBBox] yCenter]

# Take the nearest free flop each time
set chain_length 0
while {[llength $flops]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $flops {
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    incr chain_length
}

# End at the scan_out pin, which the RTL ties low until now
set scan_out [$block findBTerm scan_out]
set old_net [$scan_out getNet]
$scan_out disconnect
$scan_out connect $net

# Remove the tie cell and any buffer that drove scan_out, once nothing else reads them
set dead_nets [list $old_net]
while {[llength $dead_nets]} {
    set dead_net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    set read 0
    foreach iterm [$dead_net getITerms] {
        if {[$iterm isInputSignal]} {
            set read 1
        }
    }
    if {$read || [llength [$dead_net getBTerms]]} continue
    foreach iterm [$dead_net getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend dead_nets [$input getNet]
            }
        }
        puts "stitch: removed [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $dead_net
}
puts "stitch: one chain of $chain_length flops from scan_in to scan_out"
