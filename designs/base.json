{
  "top": "cte_top",
  "files": [
    "rtl/cte_pkg.sv",
    "rtl/cte_sync.sv",
    "rtl/cte_reset_sync.sv",
    "rtl/cte_clock_gate.sv",
    "rtl/cte_sram_64x64.sv",
    "rtl/cte_sram_256x64.sv",
    "rtl/cte_sram_512x64.sv",
    "rtl/cte_carry_save.sv",
    "rtl/cte_log_exp.sv",
    "rtl/cte_geometry.sv",
    "rtl/cte_burn_rate.sv",
    "rtl/cte_wall_heat.sv",
    "rtl/cte_property.sv",
    "rtl/cte_integrator.sv",
    "rtl/cte_lane.sv",
    "rtl/cte_sequencer.sv",
    "rtl/cte_result.sv",
    "rtl/cte_host_port.sv",
    "rtl/cte_regfile.sv",
    "rtl/cte_top.sv"
  ],
  "inc": [],
  "defines": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cte_tb",
    "files": ["tb/cte_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=3",
      "+test=burn",
      "+test=backpressure +seed=5",
      "+test=core_reset",
      "+test=host_reset",
      "+test=tables",
      "+test=events",
      "+test=holds",
      "+test=pilot_dropped",
      "+test=halt_resume",
      "+test=volume_slope"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cte_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/cte_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_crank_step", "claimed": 128},
  "lineage": {"kind": "own", "documents": []}
}
