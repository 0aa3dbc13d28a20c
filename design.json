{
  "top": "marlin_iwb",
  "files": ["rtl/lib/*.sv", "rtl/port/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.85333, "target_ns": 0.85333},
    {"port": "clk_fab", "period_ns": 3.41333, "target_ns": 3.41333},
    {"port": "rx0_clk", "period_ns": 1.27987, "target_ns": 1.27987},
    {"port": "rx1_clk", "period_ns": 1.27987, "target_ns": 1.27987},
    {"port": "rx2_clk", "period_ns": 1.27987, "target_ns": 1.27987},
    {"port": "rx3_clk", "period_ns": 1.27987, "target_ns": 1.27987},
    {"port": "rx4_clk", "period_ns": 1.27987, "target_ns": 1.27987},
    {"port": "rx5_clk", "period_ns": 1.27987, "target_ns": 1.27987},
    {"port": "rx6_clk", "period_ns": 1.27987, "target_ns": 1.27987},
    {"port": "rx7_clk", "period_ns": 1.27987, "target_ns": 1.27987}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rx0_rst_n", "active": "low", "sync": false},
    {"port": "rx1_rst_n", "active": "low", "sync": false},
    {"port": "rx2_rst_n", "active": "low", "sync": false},
    {"port": "rx3_rst_n", "active": "low", "sync": false},
    {"port": "rx4_rst_n", "active": "low", "sync": false},
    {"port": "rx5_rst_n", "active": "low", "sync": false},
    {"port": "rx6_rst_n", "active": "low", "sync": false},
    {"port": "rx7_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "marlin_iwb_tb",
    "files": ["tb/iwb_tb_pkg.sv", "tb/iwb_tb_mac.sv", "tb/iwb_tb_bm.sv", "tb/iwb_tb_ahb.sv", "tb/marlin_iwb_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "defines": {"IWB_MERGE_ALIGN": 1},
    "plusargs": {
      "workload": "+test=workload",
      "mixed": "+test=mixed",
      "runts": "+test=runts",
      "overflow": "+test=overflow",
      "pause": "+test=pause",
      "cell_rate": "+test=cell_rate",
      "train_rate": "+test=train_rate",
      "registers": "+test=registers",
      "rx_reset": "+test=rx_reset",
      "core_reset": "+test=core_reset",
      "fab_reset": "+test=fab_reset",
      "all_resets": "+test=all_resets +seed=1"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/iwb_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_64x28", "iwb_port"],
  "platform": "asap7",
  "flow": {
    "config": "flow/marlin_iwb/config.mk",
    "sdc": ["constraints/marlin_iwb_func.sdc"]
  },
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
