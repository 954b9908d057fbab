{
  "top": "rainy_avg",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/recip_seed.sv",
    "rtl/rx_gate.sv",
    "rtl/ratio_unit.sv",
    "rtl/acc_bank.sv",
    "rtl/acc_lane.sv",
    "rtl/readout.sv",
    "rtl/engine_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/status_sync.sv",
    "rtl/rainy_avg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rainy_avg_tb",
    "files": ["tb/rainy_avg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=short_profiles",
      "+test=arithmetic",
      "+test=stalls",
      "+test=registers",
      "+test=abort",
      "+test=alignment",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=vectors",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rainy_avg_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rainy_avg_func.sdc"]},
  "goal": {"figure": "bench_rx_msps", "claimed": 57.5},
  "lineage": {"kind": "own", "documents": []}
}
