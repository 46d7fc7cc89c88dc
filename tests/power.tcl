set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# a placed or routed layout, else the bare netlist
set design $::env(DESIGN)
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_verilog $design
  link_design lde
}
read_sdc $::env(SDC)

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: extracted, $::env(SPEF)"
} elseif {[file extension $design] eq ".def"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement, none extracted"
} else {
  puts "parasitics: none"
}

foreach clock {core_clk ring_clk} {
  set sinks [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
  puts "clock port $clock drives [llength $sinks] pins"
}

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
# the default three digits round full load to whole milliwatts
report_power -digits 6
