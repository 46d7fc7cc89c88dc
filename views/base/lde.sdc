source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ring_clk -period 37.037 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# functional mode
# scan_en is held low outside shift mode
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# pixel input
set core [at_mean_arrival core_clk]
set pixel_in [get_ports {rx_valid rx_frame_start rx_pixel[*]}]
set_input_delay {*}$core -max 3.1 $pixel_in
set_input_delay {*}$core -min 0.0 $pixel_in

# front and back pixels
set front_out [get_ports {front_valid front_frame_start front_pixel[*]}]
set_output_delay {*}$core -max 3.5 $front_out
set_output_delay {*}$core -min 0.0 $front_out

set back_out [get_ports {back_valid back_frame_start back_pixel[*]}]
set_output_delay {*}$core -max 4.3 $back_out
set_output_delay {*}$core -min 0.0 $back_out

# motion-vector stream
set vector_in [get_ports {mv_valid mv_data[*]}]
set_input_delay {*}$core -max 3.9 $vector_in
set_input_delay {*}$core -min 0.0 $vector_in
set_output_delay {*}$core -max 3.9 [get_ports mv_ready]
set_output_delay {*}$core -min 0.0 [get_ports mv_ready]

# configuration ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_frame ring_in_data[*]}]
set_input_delay {*}$ring -max 15.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set ring_out [get_ports {ring_out_frame ring_out_data[*]}]
set_output_delay {*}$ring -max 15.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# scan ports
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
# the scan ports carry nothing in functional mode, so only their wires are bounded
set_max_delay 7.8 -ignore_clock_latency -from $scan_in
# no hold check on an input that is held
set_false_path -hold -from $scan_in
# only the wire is bounded, as for the inputs
set_max_delay 7.8 -ignore_clock_latency -to $scan_out
# no hold check on an output that nobody samples
set_false_path -hold -to $scan_out

# resets
# each reset is asserted asynchronously and released through a synchronizer in every domain, so only its wire is bounded
set_max_delay 7.8 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# hold is not checked on an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings
# ring to core: the update toggle, the reset release and the register file, which stays still until the acknowledge returns
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core to ring: acknowledge, idle, reset release and the Gray-coded counts, each through a two-flop synchronizer
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the two clocks have no fixed phase, so a hold check across them means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# same reason, the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
