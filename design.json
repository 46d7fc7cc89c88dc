{
  "top": "lde",
  "files": [
    "rtl/lde_pkg.sv",
    "rtl/lde_sram_sp.sv",
    "rtl/lde_clock_gate.sv",
    "rtl/lde_sync.sv",
    "rtl/lde_reset_sync.sv",
    "rtl/lde_reset_carry.sv",
    "rtl/lde_ring_node.sv",
    "rtl/lde_regfile.sv",
    "rtl/lde_update.sv",
    "rtl/lde_shadow.sv",
    "rtl/lde_idle.sv",
    "rtl/lde_input_stage.sv",
    "rtl/lde_decode.sv",
    "rtl/lde_encode.sv",
    "rtl/lde_recip.sv",
    "rtl/lde_lane.sv",
    "rtl/lde_back_out.sv",
    "rtl/lde_linebuf.sv",
    "rtl/lde_lanes.sv",
    "rtl/lde_pool.sv",
    "rtl/lde_filter.sv",
    "rtl/lde_hblur.sv",
    "rtl/lde_vblur.sv",
    "rtl/lde_vinterp.sv",
    "rtl/lde_mv_loader.sv",
    "rtl/lde_map_engine.sv",
    "rtl/lde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "ring_clk", "period_ns": 37.037, "target_ns": 37.037}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lde_tb",
    "files": ["tb/lde_bench.sv", "tb/lde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset_core,reset_late_ring",
      "+test=reset_ring,reset_cross",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
      "+test=idle,idle_edge",
      "+test=mv_edges",
      "+test=overrun,cut_overrun",
      "+test=geometry,geometry_change",
      "+test=levels",
      "+test=update",
      "+test=map_rows",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lde_func.sdc"]},
  "goal": {"figure": "bench_front_pixels_per_kclk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
