source constraints/func.sdc

# the flow swaps every flop for a new scan instance after reading this file, which
# would leave the bridge exceptions without their start cells, so in the flow they
# run between the clocks, with the same bound
unset_path_exceptions -from $bridge_to_core -to [get_clocks core_clk]
unset_path_exceptions -hold -from $bridge_to_core -to [get_clocks core_clk]
unset_path_exceptions -from $bridge_to_mgmt -to [get_clocks mgmt_clk]
unset_path_exceptions -hold -from $bridge_to_mgmt -to [get_clocks mgmt_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# scan_en and test_mode stay free in the flow, so that the shift paths get hold
# repair too, and the sign-off modes hold them by case analysis
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# scan ports at the shift budget. scan_en and test_mode are held at 0 in func and at 1
# in shift, and the chains shift at 10 ns with 5 ns outside the block, so every path
# from or to a scan port is bounded by the shift period here instead of the core period.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in[*]}]
set_load 4.0 [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_max_delay 10000 -from $core_scan_inputs
set_max_delay 10000 -to $core_scan_outputs

# scan_en reaches scan_out only through the scan-out gates, and it is a constant in
# both sign-off modes, so that feedthrough is never timed there and is cut here too
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# chain 15 on mgmt_clk
set_input_delay {*}$mgmt_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$mgmt_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[15]}]

# core_rst_n is checked for hold in shift, where it has the shift budget, so the flow
# repairs that hold path too instead of cutting it as the functional mode does
unset_path_exceptions -hold -from [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# with test_mode free, core_rst_n also reaches every reset flop through the synchronizer
# bypass, which only shift uses. That path gets the shift budget, and only the
# synchronizer's first stage keeps the functional bound. Under the functional bound the
# bypass read some 380 ps short and kept hold repair off the synchronizer's input.
set_max_delay 10000 -from [get_ports core_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.first_stage*/D}]
