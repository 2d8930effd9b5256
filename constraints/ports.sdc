# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.010 [get_ports dig_*]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set dsp_arrival [at_mean_arrival $dsp_clock]
set ring_arrival [at_mean_arrival clk_ring]

# DIGITIZER
set_input_delay {*}$dsp_arrival -max 3.6 [get_ports dig_*]
set_input_delay {*}$dsp_arrival -min 0.5 [get_ports dig_*]

# KICKER
set_output_delay {*}$dsp_arrival -max 3.4 [get_ports kick_*]
set_output_delay {*}$dsp_arrival -min 0.0 [get_ports kick_*]

# RING
set_input_delay {*}$ring_arrival -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out_*]

# SCAN
# Chains 0 to 6 shift on the data path clock and chain 7 on clk_ring. The scan pins sit
# with the ring pins on the west edge, and the outside gets 45% of the shift period, as the
# ring does (18 ns at 25 MHz). The layout times shift on clk_a, where this is 4.1 ns.
set dsp_outside [expr {0.45 * [get_property [get_clocks $dsp_clock] period]}]
set ring_outside [expr {0.45 * [get_property [get_clocks clk_ring] period]}]
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp_arrival -max $dsp_outside $dsp_scan_in
set_input_delay {*}$dsp_arrival -min 0.5 $dsp_scan_in
set_output_delay {*}$dsp_arrival -max $dsp_outside $dsp_scan_out
set_output_delay {*}$dsp_arrival -min 0.0 $dsp_scan_out
set_input_delay {*}$ring_arrival -max $ring_outside [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0.5 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max $ring_outside [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous and reach only clear pins. Their release is bounded to one
# period of the data path clock, so that all synchronizers of a domain see it in the same
# cycle; in shift mode rst_n reaches every flip-flop through the synchronizer bypass, within
# one clk_scan period. They have no hold check.
set reset_bound [get_property [get_clocks $dsp_clock] period]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
