# Top pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# Names of the ports that match any of the patterns
proc port_names {args} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return $names
}

# South edge: the ring stop's request and reply in the middle, messages west of them and acknowledgments east
set middle [expr {$die_width / 2}]
set third [expr {0.30 * $die_width}]
set request_region [format "%.3f-%.3f" [expr {$middle - $third / 2}] [expr {$middle + $third / 2}]]
set message_region [format "%.3f-%.3f" [expr {$middle - 3 * $third / 2}] [expr {$middle - $third / 2}]]
set acknowledge_region [format "%.3f-%.3f" [expr {$middle + $third / 2}] [expr {$middle + 3 * $third / 2}]]
set_io_pin_constraint -pin_names [port_names rq_* rs_*] -region bottom:$request_region
set_io_pin_constraint -pin_names [port_names sn_*] -region bottom:$message_region
set_io_pin_constraint -pin_names [port_names sa_*] -region bottom:$acknowledge_region
puts "pins: rq_ and rs_ on the south edge at $request_region um, sn_ at $message_region, sa_ at $acknowledge_region"

# East edge: firmware command and reply beside the queue SRAMs, below the banks
set bank_bottom $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pe_dir_bank"} {
        set bank_bottom [expr {min($bank_bottom, double([[$inst getBBox] yMin]) / $micron)}]
    }
}
set firmware_region [format "0-%.3f" $bank_bottom]
set_io_pin_constraint -pin_names [port_names fc_* fr_*] -region right:$firmware_region
puts "pins: fc_ and fr_ on the east edge at $firmware_region um"

# West edge: APB, scan, test, clocks and resets
set_io_pin_constraint -pin_names [port_names apb_* scan_* test_mode clk fw_clk pclk rst_n fw_rst_n presetn] -region left:*
puts "pins: apb_, scan_, test_mode, clocks and resets on the west edge"

# Place them on M4 across the east and west edges and M5 across the south, nearest their cells
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks
