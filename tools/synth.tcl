lassign $argv netlist
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $sram/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# the slow gate sg13g2_slgcp_1 stays free, since it is the only gate with a test enable
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# SYNTH_CELLS, when set, names the only cells that synthesis may use (the fast-attack change onto the spare types)
if {[info exists ::env(SYNTH_CELLS)] && [string trim $::env(SYNTH_CELLS)] ne ""} {
  set handle [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set text [read $handle]
  close $handle
  set others {}
  foreach {match cell} [regexp -all -inline {\mcell\s*\(\s*"?(sg13g2_\w+)} $text] {
    if {[lsearch -exact $::env(SYNTH_CELLS) $cell] < 0 && [lsearch -exact $others $cell] < 0} {
      lappend others $cell
    }
  }
  foreach cell $::env(SYNTH_CELLS) {
    if {![regexp "\\mcell\\s*\\(\\s*\"?$cell\\M" $text]} {
      error "SYNTH_CELLS names $cell, which the library lacks"
    }
  }
  set_dont_use $others
  puts "synthesis keeps to [llength $::env(SYNTH_CELLS)] cells; [llength $others] others are not used"
}
set_thread_count 8

# registers stay as written, so that the sign-off's register match holds
set_register_policy keep
set_keep_registers

# inferred clock gates; SYNTH_UNGATED, when set, names registers that get none (the fast-attack change's new
# registers, which take spare flops on named clock nets)
set ungated {}
if {[info exists ::env(SYNTH_UNGATED)] && [string trim $::env(SYNTH_UNGATED)] ne ""} {
  set ungated [list -except $::env(SYNTH_UNGATED)]
}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 {*}$ungated

read_rtl -top lde -parameter LANES=4 {*}$sources
read_sdc -read_dir /opt/signoff -read_dir constraints constraints/lde_synth.sdc

synthesize
write_netlist $netlist

report_design_area
report_cell_usage -flat
report_checks -path_count 20 -group_path_count 20 -format end
report_wns
report_tns
