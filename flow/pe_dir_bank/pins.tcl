# Bank pins

# Keep every signal pin on the south edge, which faces the action unit
set signal_pins {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
        lappend signal_pins [$term getName]
    }
}
set_io_pin_constraint -pin_names $signal_pins -region bottom:*

# Place them on the vertical signal layers, nearest their cells
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
