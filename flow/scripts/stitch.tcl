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
set tie_net [$scan_out getNet]
$scan_out disconnect
$scan_out connect $net
foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
    }
}
if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
}
puts "stitch: one chain of $chain_length flops from scan_in to scan_out"
