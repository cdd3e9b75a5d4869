{
  "top": "warp",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x48.v",
    "rtl/warp_clocks.v",
    "rtl/warp_regs.v",
    "rtl/warp_vertex.v",
    "rtl/warp_interp.v",
    "rtl/warp_cache.v",
    "rtl/warp_fetch.v",
    "rtl/warp_filter.v",
    "rtl/warp_blend.v",
    "rtl/warp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_mem", "period_ns": 7.326, "target_ns": 7.326},
    {"port": "clk_cfg", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_mem_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "warp_tb",
    "files": ["tb/warp_fabric.sv", "tb/warp_sink.sv", "tb/warp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=regs +case=small",
      "+test=reset_mem +case=small",
      "+test=reset_cfg +case=small",
      "+test=reset_both +case=small +then=scan_mode",
      "+test=backpressure +case=workload",
      "+test=stalls +case=random",
      "+test=narrow",
      "+test=clamp",
      "+test=fill_reset +case=small",
      "+test=mesh_race +case=workload",
      "+test=random +case=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/warp_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pix_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
