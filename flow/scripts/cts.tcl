# Clock tree

source flow/scripts/open.tcl
open_stage place/3_place.odb
read_constraints
restrict_cells
set block [ord::get_db_block]

# Take the macros' clock pins off the clock net
# The tree builder would give them a tree of their own, which clocked the SRAMs about 17 ps after the registers at the
# fast corner, so every SRAM input needed hold padding. Each gets a buffer of its own beside its pin instead, fed
# straight from the clock port, which clocks the SRAMs a little ahead of the registers. A leaf net stretched to a far
# SRAM pin cost 50 ps of wire.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# Build the register tree from LVT buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
repair_clock_nets

# Drive each macro clock pin from a buffer beside it, fed from the clock port
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName] clocked by clkbuf_macro_$index"
    incr index
}
global_connect

# Time against the built tree
# The constraints are read again, so that port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
pad_macro_inputs $::env(HOLD_MARGIN) $::env(PAD_SETUP_RESERVE)
repair_hold $::env(HOLD_MARGIN)

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $stage_dir/skew.rpt
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt
report_stage 4_cts
save_stage 4_cts
