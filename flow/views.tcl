# one corner a session, since with several corners loaded a view takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$sram_corner($corner).lib
}
read_db $::env(ODB)

# constraints with the clock tree built, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name lde_$corner -cell_name lde $::env(VIEW_LIB)

if {$corner == "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
