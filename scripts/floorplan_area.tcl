# Areas of a floorplan database

read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "area core %.4f" [expr {double([$core dx]) * [$core dy] / $micron / $micron}]]

# Sum the cells, the SRAMs and the banks apart
# Taps and fill are left out, since the outline is sized from the synthesized cells.
set cells 0.0
set srams 0.0
set banks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getName] eq "pe_dir_bank"} {
        incr banks
    } elseif {[$master isBlock]} {
        set srams [expr {$srams + $area}]
    } elseif {![$master isFiller] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        set cells [expr {$cells + $area}]
    }
}
puts [format "area cells %.4f" $cells]
puts [format "area srams %.4f" $srams]
puts "count banks $banks"
