# Directory bank functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The way SRAMs have a typical view only, so their delays get 10% each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# Their setup and hold times grow by 10% alike, so that hold at the SRAM pins is padded to 55 ps at every corner.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
# Hold scan_en low: the scan flops then time their functional paths only.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set bank_arrival [at_mean_arrival clk]

# Lookup and update from the bank port
# Inputs arrive by 60% of the period and may change right after the edge, so the bank pads its own SRAM inputs for hold.
set input_budget [expr {0.60 * 1111}]
set request_inputs [get_ports {lookup set[*] lookup_tag[*] write_ways[*] write_entry[*]}]
set_input_delay {*}$bank_arrival -max $input_budget $request_inputs
set_input_delay {*}$bank_arrival -min 0 $request_inputs

# Lookup result to the action unit
# Outputs leave flops through one buffer, so the bank keeps 20% of the period and the top gets 80% for X3.
set output_budget [expr {0.80 * 1111}]
set result_outputs [get_ports {result_valid hit way[*] way_valid[*] entry[*] parity_error}]
set_output_delay {*}$bank_arrival -max $output_budget $result_outputs
set_output_delay {*}$bank_arrival -min 0 $result_outputs

# Scan
set_input_delay {*}$bank_arrival -max $input_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$bank_arrival -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$bank_arrival -max $output_budget [get_ports scan_out]
set_output_delay {*}$bank_arrival -min 0 [get_ports scan_out]
