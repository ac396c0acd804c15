# Functional mode, times in ps and loads in fF

# core clock
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan is off in this mode: shift enable and test mode are held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode low also keeps the raw reset pins out of the logic behind reset_sync.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# sample bus and strobe
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid sf_strobe}]
set_input_delay {*}$core_outside -max 356 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# bins and their ready
set bin_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 444 $bin_outputs
set_output_delay {*}$core_outside -min 0 $bin_outputs
set_input_delay {*}$core_outside -max 444 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# test ports, 40% of the period of their clock
# Chains 0 to 6 run on the core clock and chain 7 on the ring clock.
set test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 356 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 356 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# configuration ring
set ring_inputs [get_ports {ring_in_frame ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_frame ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets are asynchronous and reach only the first stage of their synchronizer, so
# each gets one core period to get there and no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_rst/meta*/D}]
set_max_delay 889 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_rst/meta*/D}]
# Hold on the reset pins means nothing, since they are sampled by synchronizers.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# configuration crossing, ring to core
set ring_to_core_syncs [get_pins {u_cfg_sync/u_commit_req_sync/meta*/D u_cfg_sync/u_status_ack_sync/meta*/D}]
set staged [get_cells {u_cfg_ring/staged_settings*}]
set active [get_pins {u_cfg_sync/active_settings*/D}]
# The commit request and the status acknowledge are levels into two-flop synchronizers.
# One core period keeps their skew under one sample.
set_max_delay 889 -ignore_clock_latency -to $ring_to_core_syncs
# No hold relation between the clocks at a synchronizer.
set_false_path -hold -to $ring_to_core_syncs
# The staged settings hold still while the request is high and are loaded two core cycles
# after it at the earliest, so one core period bounds them with margin.
set_max_delay 889 -ignore_clock_latency -from $staged -to $active
# Held data, loaded only behind the synchronized request, so no hold relation.
set_false_path -hold -from $staged -to $active

# configuration crossing, core to ring
set core_to_ring_syncs [get_pins {u_cfg_ring/u_commit_ack_sync/meta*/D u_cfg_ring/u_status_req_sync/meta*/D}]
set status [get_cells {u_cfg_sync/status_data*}]
set status_copy [get_pins {u_cfg_ring/status_copy*/D}]
# The commit acknowledge and the status request are levels into two-flop synchronizers.
set_max_delay 889 -ignore_clock_latency -to $core_to_ring_syncs
# No hold relation between the clocks at a synchronizer.
set_false_path -hold -to $core_to_ring_syncs
# The status word holds still while its request is high, and the ring copies it only
# after the synchronized request, so it gets the same one-period bound.
set_max_delay 889 -ignore_clock_latency -from $status -to $status_copy
# Held data, copied only behind the synchronized request, so no hold relation.
set_false_path -hold -from $status -to $status_copy
