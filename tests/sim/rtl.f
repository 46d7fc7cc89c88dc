+define+FUNCTIONAL
--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/lde_pkg.sv
rtl/lde_sram_sp.sv
rtl/lde_clock_gate.sv
rtl/lde_sync.sv
rtl/lde_reset_sync.sv
rtl/lde_reset_carry.sv
rtl/lde_ring_node.sv
rtl/lde_regfile.sv
rtl/lde_update.sv
rtl/lde_shadow.sv
rtl/lde_idle.sv
rtl/lde_input_stage.sv
rtl/lde_decode.sv
rtl/lde_encode.sv
rtl/lde_recip.sv
rtl/lde_lane.sv
rtl/lde_back_out.sv
rtl/lde_linebuf.sv
rtl/lde_lanes.sv
rtl/lde_pool.sv
rtl/lde_filter.sv
rtl/lde_hblur.sv
rtl/lde_vblur.sv
rtl/lde_vinterp.sv
rtl/lde_mv_loader.sv
rtl/lde_map_engine.sv
rtl/lde.sv
