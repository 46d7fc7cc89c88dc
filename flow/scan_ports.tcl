# Shift-mode hold at the first flop of each chain. The functional constraints hold scan_in
# still and take off its hold check, so the flow times it here as the shift mode does, from the
# mean clock arrival, and hold repair pads the first scan input of every chain.
set core_chains [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set ring_chain [get_ports -quiet {scan_in[16]}]
if {[llength $core_chains] != 16 || [llength $ring_chain] != 1} { error "scan ports: 17 scan_in ports expected" }
unset_path_exceptions -hold -from [concat $core_chains $ring_chain]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_chains
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_chain

