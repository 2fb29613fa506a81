# Skagway-PE functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# Firmware clock
create_clock -name fw_clk -period 1666 [get_ports fw_clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so their delays get 10% each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# Test controls
# Hold test_mode low: the reset synchronizers then time as two-flop synchronizers, not as bypass muxes.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low: scan flops and clock gates then time their functional paths only.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set firmware_arrival [at_mean_arrival fw_clk]
set apb_arrival [at_mean_arrival pclk]

# South edge, ring stop request and reply
set request_inputs [get_ports {rq_valid rq_data[*]}]
set_input_delay {*}$core_arrival -max 720 $request_inputs
set_input_delay {*}$core_arrival -min 0 $request_inputs
set request_outputs [get_ports {rq_ready rs_*}]
set_output_delay {*}$core_arrival -max 720 $request_outputs
set_output_delay {*}$core_arrival -min 0 $request_outputs

# South edge, snoops and acknowledgments
set message_inputs [get_ports {sn_ready sa_valid sa_data[*]}]
set_input_delay {*}$core_arrival -max 445 $message_inputs
set_input_delay {*}$core_arrival -min 0 $message_inputs
set message_outputs [get_ports {sn_valid sn_data[*] sa_ready}]
set_output_delay {*}$core_arrival -max 445 $message_outputs
set_output_delay {*}$core_arrival -min 0 $message_outputs

# East edge, firmware command and reply queues
set firmware_budget [expr {0.40 * 1666}]
set firmware_inputs [get_ports {fc_ready fr_valid fr_data[*]}]
set_input_delay {*}$firmware_arrival -max $firmware_budget $firmware_inputs
set_input_delay {*}$firmware_arrival -min 0 $firmware_inputs
set firmware_outputs [get_ports {fc_valid fc_data[*] fr_ready}]
set_output_delay {*}$firmware_arrival -max $firmware_budget $firmware_outputs
set_output_delay {*}$firmware_arrival -min 0 $firmware_outputs

# West edge, APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# West edge, scan
# Scan ports carry no data in this mode. They are timed against their chain's clock at half its period, so no port is left unconstrained.
set core_scan_budget [expr {0.50 * 1111}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set firmware_scan_budget [expr {0.50 * 1666}]
set_input_delay {*}$firmware_arrival -max $firmware_scan_budget [get_ports {scan_in[6]}]
set_input_delay {*}$firmware_arrival -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$firmware_arrival -max $firmware_scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$firmware_arrival -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$apb_arrival -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_arrival -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[7]}]

# Crossings
# Each exception names both ends: the source clock, and the D pins of the first stages in the destination clock.
# A first stage's scan input takes the previous flop of a chain on its own clock, so it keeps its setup and hold checks.

# Gray-coded queue pointers
# Into fw_clk: the command write and acknowledgment pointers and the reply read pointer, each held in a clk register.
set gray_pointers_into_fw_clk [get_pins {u_fwq.u_command_write_sync.first_stage*/D u_fwq.u_command_acknowledge_sync.first_stage*/D
    u_fwq.u_reply_read_sync.first_stage*/D}]
# Into clk: the reply write pointer, held in an fw_clk register.
set gray_pointers_into_clk [get_pins {u_fwq.u_reply_write_sync.first_stage*/D}]
# Bound the Gray pointers into their synchronizers, whose first stages take only the other clock's pointer register.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $gray_pointers_into_fw_clk
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fw_clk] -to $gray_pointers_into_clk
# Leave hold unchecked on the Gray pointers, since source and destination clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to $gray_pointers_into_fw_clk
set_false_path -hold -from [get_clocks fw_clk] -to $gray_pointers_into_clk

# Queue flush handshakes
# Into fw_clk: the core's flush request and its acknowledgment of the firmware's flush, held in clk registers.
set flush_handshakes_into_fw_clk [get_pins {u_fwq.u_core_flush_request_sync.first_stage*/D
    u_fwq.u_firmware_flush_acknowledge_sync.first_stage*/D}]
# Into clk: the firmware's flush request and its acknowledgment of the core's flush, held in fw_clk registers.
set flush_handshakes_into_clk [get_pins {u_fwq.u_core_flush_acknowledge_sync.first_stage*/D
    u_fwq.u_firmware_flush_request_sync.first_stage*/D}]
# Bound the flush requests and acknowledgments into their synchronizers, which sample level signals held until answered.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $flush_handshakes_into_fw_clk
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fw_clk] -to $flush_handshakes_into_clk
# Leave hold unchecked on the flush handshakes, since source and destination clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to $flush_handshakes_into_fw_clk
set_false_path -hold -from [get_clocks fw_clk] -to $flush_handshakes_into_clk

# APB reset-state handshakes
# Into pclk: the core's reset state and its record of the APB reset, held in clk registers.
set reset_handshakes_into_pclk [get_pins {u_apb.u_core_reset_state_sync.first_stage*/D u_apb.u_apb_reset_seen_sync.first_stage*/D}]
# Into clk: the APB side's reset state and its record of the core reset, held in pclk registers.
set reset_handshakes_into_clk [get_pins {u_apb.u_apb_reset_state_sync.first_stage*/D u_apb.u_core_reset_seen_sync.first_stage*/D}]
# Bound each side's reset state into the other side's synchronizer, which samples a level held until it is mirrored back.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $reset_handshakes_into_pclk
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to $reset_handshakes_into_clk
# Leave hold unchecked on the reset-state handshakes, since source and destination clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to $reset_handshakes_into_pclk
set_false_path -hold -from [get_clocks pclk] -to $reset_handshakes_into_clk

# APB bridge toggles
# Into clk: the request toggle, held in a pclk register. Into pclk: the acknowledge toggle, held in a clk register.
set bridge_toggle_into_clk [get_pins {u_apb.u_request_sync.first_stage*/D}]
set bridge_toggle_into_pclk [get_pins {u_apb.u_acknowledge_sync.first_stage*/D}]
# Bound the request and acknowledge toggles into their synchronizers, which see one toggle per access.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to $bridge_toggle_into_clk
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $bridge_toggle_into_pclk
# Leave hold unchecked on the bridge toggles, since source and destination clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to $bridge_toggle_into_clk
set_false_path -hold -from [get_clocks clk] -to $bridge_toggle_into_pclk

# APB bridge held words
set apb_held_words [get_cells {u_apb.held_write* u_apb.held_address* u_apb.held_strobe*}]
# Bound the held address, data and strobes into clk. They stay stable from before the request toggle until after the acknowledgment, so clk takes them only after the toggle is synchronized.
set_max_delay 1111 -ignore_clock_latency -from $apb_held_words -to [get_clocks clk]
# Leave hold unchecked on the held words, which do not change while clk takes them.
set_false_path -hold -from $apb_held_words -to [get_clocks clk]
set core_held_words [get_cells {u_apb.held_read_data*}]
# Bound the held read data into pclk. It is loaded at the edge that flips the acknowledge toggle and holds until the next request, through a core reset too, so pclk takes it only after the toggle is synchronized.
set_max_delay 1111 -ignore_clock_latency -from $core_held_words -to [get_clocks pclk]
# Leave hold unchecked on the held read data, which does not change while pclk takes it.
set_false_path -hold -from $core_held_words -to [get_clocks pclk]

# Asynchronous resets
set reset_inputs [get_ports {rst_n fw_rst_n presetn}]
# Bound each reset port to one core period from the pin, because it is asynchronous there and only its own synchronizer samples it.
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
# Leave hold unchecked on the reset ports, because they have no phase relation to any clock.
set_false_path -hold -from $reset_inputs
