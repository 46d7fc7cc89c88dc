# usage: the layout tool with -exit -no_init tests/port_budgets.tcl, with DEF, SPEF, CORNER (slow or fast), MODE and
# SDC; prints the worst setup and hold slack of each interface, one mode and corner a session as sign-off times them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(CORNER)
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_$sram_corner($corner).lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set interfaces {
  rx {inputs {rx_valid rx_frame_start rx_pixel[*]}}
  front {outputs {front_valid front_frame_start front_pixel[*]}}
  back {outputs {back_valid back_frame_start back_pixel[*]}}
  mv_in {inputs {mv_valid mv_data[*]}}
  mv_ready {outputs {mv_ready}}
  ring_in {inputs {ring_in_frame ring_in_data[*]}}
  ring_out {outputs {ring_out_frame ring_out_data[*]}}
  scan_in {inputs {scan_in[*] scan_en}}
  scan_out {outputs {scan_out[*]}}
}

proc worst {kind side ports} {
  set pins [get_ports $ports]
  if {$side eq "inputs"} {
    set paths [find_timing_paths -from $pins -path_delay $kind -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach {name spec} $interfaces {
  lassign $spec side ports
  puts [format "%-6s %-5s %-9s setup %8s  hold %8s" $::env(MODE) $corner $name [worst max $side $ports] [worst min $side $ports]]
}
