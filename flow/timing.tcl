set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# slow corner, functional mode
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)

read_sdc constraints/lde_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "wns [format %.3f [worst_slack -max]]"
puts "tns [format %.3f [total_negative_slack -max]]"
puts "worst hold [format %.3f [worst_slack -min]]"

# worst path into each unit, named by the endpoint's top-level instance
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [$path_end pin]]
  set unit [expr {[string first . $pin] > 0 ? [lindex [split $pin .] 0] : "top"}]
  if {![dict exists $worst $unit]} { dict set worst $unit $path_end }
}
puts "\nworst slack by unit"
dict for {unit path_end} $worst {
  puts [format "  %-24s %8.3f  %s" $unit [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
}
dict for {unit path_end} $worst {
  puts "\n$unit"
  report_checks -path_delay max -from [$path_end startpoint] -to [$path_end pin] -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
