{
  "top": "iwb_port",
  "files": ["rtl/lib/iwb_sync.sv", "rtl/lib/iwb_reset_sync.sv", "rtl/lib/iwb_clock_gate.sv", "rtl/port/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.85333, "target_ns": 0.85333},
    {"port": "rx_clk", "period_ns": 1.27987, "target_ns": 1.27987}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "marlin_iwb_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/lib/iwb_stage_ram.sv",
      "rtl/top/*.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram7_64x28.sv",
      "tb/iwb_tb_pkg.sv",
      "tb/iwb_tb_mac.sv",
      "tb/iwb_tb_bm.sv",
      "tb/iwb_tb_ahb.sv",
      "tb/marlin_iwb_tb.sv"
    ],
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/iwb_port/config.mk",
    "sdc": ["constraints/iwb_port_func.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
