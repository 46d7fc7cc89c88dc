# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join $::env(PROJECT_FLOW) scan_ports.tcl]
source [file join $::env(PROJECT_FLOW) port_buffers.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_clock_skew
report_wns
report_tns
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
