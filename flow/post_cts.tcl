# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join $::env(PROJECT_FLOW) scan_ports.tcl]
source [file join $::env(PROJECT_FLOW) port_buffers.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# a leaf whose sinks see over 175 ps at the slow corner gets the next larger buffer, since the sign-off holds
# clock pins to 150 ps at the typical corner, about 0.77 of the slow corner's slew, and a register that an ECO
# adds to a leaf raises its slew by about 10 ps more
set stronger 0
foreach leaf [get_cells clkbuf_leaf_*] {
  set output [get_pins -of_objects $leaf -filter "direction == output"]
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set master [get_property $leaf ref_name]
  if {$worst > 0.175 && [regexp {^(sg13g2_buf_)(\d+)$} $master -> base size] && $size < 16} {
    replace_cell $leaf $base[expr {$size * 2}]
    incr stronger
  }
}
puts "post_cts: $stronger leaf buffers made stronger"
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
