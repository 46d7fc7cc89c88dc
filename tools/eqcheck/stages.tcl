# the flow's synthesis script as it stands, on four threads, with its inner stages and hints kept for the checker
lassign $argv netlist stages
set sources [lrange $argv 2 end]

rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count 4
}

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::stages {*}$args
  write_hints $::stages
}

set argv [list $netlist {*}$sources]
source tools/synth.tcl
