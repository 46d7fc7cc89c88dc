# Synthesis constraints: the functional mode, with the resets and scan_en timed as inputs of core_clk.
# Synthesis gates no register whose asynchronous clear it cannot time, and every register's clear comes from a
# reset synchronizer whose own clear is a reset port under a delay exception and is opened by scan_en. Here the
# reset ports and scan_en carry an input delay in place of that exception, so that the enables of those registers
# become clock gates. scan_en stays held at 0 by the functional mode's case analysis, and the resets' timing
# is judged by the functional and shift constraints, which layout and sign-off read.
source constraints/lde_func.sdc
unset_path_exceptions -from [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core -max 3.1 [get_ports {core_rst_n ring_rst_n scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {core_rst_n ring_rst_n scan_en}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
