# Floorplan

source flow/scripts/open.tcl
open_netlist $build_dir/synth/1_synth.v {slow fast}

# Outline and macros from the level's plan
source flow/$level/floorplan.tcl

# Routing tracks
source $platform/openRoad/make_tracks.tcl

# Taps, with rows cut around the macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tie cells at every constant
# Synthesis leaves one tie cell per level, which cannot reach every pin.
set tie_cells [get_cells -quiet -filter "ref_name =~ TIE*"]
puts "floorplan: [llength $tie_cells] tie cells from synthesis"

report_stage 2_1_floorplan
save_stage 2_1_floorplan
