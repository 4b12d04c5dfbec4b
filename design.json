{
  "top": "afb",
  "files": [
    "rtl/afb_clock_gate.v",
    "rtl/afb_sync.v",
    "rtl/afb_reset_sync.v",
    "rtl/afb_sram_ctx.v",
    "rtl/afb_sram_state.v",
    "rtl/afb_sram_frame.v",
    "rtl/afb_timebase.v",
    "rtl/afb_port_sampler.v",
    "rtl/afb_lane.v",
    "rtl/afb_madi.v",
    "rtl/afb_checker.v",
    "rtl/afb_frame_writer.v",
    "rtl/afb_router_read.v",
    "rtl/afb_ahb_bridge.v",
    "rtl/afb_regs.v",
    "rtl/afb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "fabric_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "afb_tb",
    "files": ["model/afb_model.sv", "tb/afb_symbol_pkg.sv", "tb/afb_stimulus.sv", "tb/afb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates32 +seed=2",
      "+test=rates44 +seed=3",
      "+test=rates48 +seed=4",
      "+test=aes_errors +seed=5",
      "+test=madi_errors +seed=6",
      "+test=ahb +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=9 +test_mode",
      "+test=ahb +seed=10",
      "+test=madi_errors +seed=11",
      "+test=aes_backlog +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/afb_model.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/afb/config.mk", "sdc": ["constraints/afb_func.sdc"]},
  "goal": {"figure": "bench_lane_load_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
