source /opt/signoff/sdc.tcl

# clocks, both from the tester at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# shift mode
# scan_en selects the scan inputs of every flop, opens every clock gate and holds the internal resets inactive
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan chains, 0 to 15 on the core clock and 16 on the ring clock
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 8.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 8.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 8.0 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 8.0 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[16]}]

# functional ports
set functional_in [get_ports {rx_valid rx_frame_start rx_pixel[*] mv_valid mv_data[*] ring_in_frame ring_in_data[*]}]
set functional_out [get_ports {front_valid front_frame_start front_pixel[*] back_valid back_frame_start back_pixel[*]
  mv_ready ring_out_frame ring_out_data[*]}]
# the tester holds the functional inputs and ignores the outputs while shifting, so only their wires are bounded
set_max_delay 7.8 -ignore_clock_latency -from $functional_in
# no hold check on an input that is held
set_false_path -hold -from $functional_in
# only the wire is bounded, as for the inputs
set_max_delay 7.8 -ignore_clock_latency -to $functional_out
# no hold check on an output that nobody samples
set_false_path -hold -to $functional_out

# resets
# each reset is asserted asynchronously and released through a synchronizer in every domain, so only its wire is bounded
set_max_delay 7.8 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# hold is not checked on an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings
# the tester's two clocks are not taken as related, so the functional crossings keep their bound
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# same reason, core to ring
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the two clocks have no fixed phase, so a hold check across them means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# same reason, the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
