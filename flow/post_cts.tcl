# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join $::env(PROJECT_FLOW) scan_ports.tcl]
source [file join $::env(PROJECT_FLOW) port_buffers.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# a leaf that leaves one of its sinks over the tree's slew limit at the slow corner gets the next larger cell
set limit $::env(CTS_MAX_SLEW)
set stronger 0
foreach leaf [get_cells clkbuf_leaf_*] {
  set output [get_pins -of_objects $leaf -filter "direction == output"]
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set master [get_property $leaf ref_name]
  if {$worst > $limit && [regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> base size] && $size < 16} {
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
