# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST MODE
# Scan shift holds scan_mode and scan_en high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# GRADE
source [file join [file dirname [info script]] grade.tcl]

# PORT ELECTRICALS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source /opt/signoff/sdc.tcl

# CONTROLLER PORTS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 [get_ports -filter "direction == input" mc_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$core_outside -max 500 [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" mc_*]

# HOST LINK
set_input_delay {*}$core_outside -max 690 [get_ports -filter "direction == input" host_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$core_outside -max 690 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" host_*]

# APB
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 4000 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb_outside -max 4000 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb_outside -min 0 [get_ports -filter "direction == output" apb_p*]

# TEST PORTS
# Only the scan ports carry data in shift. The others keep their functional budgets.
# Chain 11 holds the apb_clk registers, the others the core_clk registers.
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 500 [get_ports {scan_in[11]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_outside -max 500 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[11]}]

# RESETS
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]

# Both resets are asynchronous and reach only the first stage of a gse_reset_sync chain, which the crossings
# check of sign-off proves (reset scheme). The functional bound keeps their wires short.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Every path between the clocks ends in a gse_sync chain or on data held until a synchronized request or
# acknowledge takes it. The crossings check of sign-off proves both schemes. The functional bound, one
# core_clk period there, is kept.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
