{
  "top": "mcc_top",
  "files": ["rtl/top/*.sv", "rtl/arb/*.sv", "rtl/bank/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10,    "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mcc_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss +seed=1",
      "+test=watermark",
      "+test=release",
      "+test=axi_error,rlast_error",
      "+test=core_reset,core_reset_traffic,core_reset_first,core_reset_cut",
      "+test=apb_reset",
      "+test=registers,control_reset,id_revision",
      "+test=victim",
      "+test=starve",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcc_ref.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28", "mcc_bank", "mcc_arb"],
  "platform": "asap7",
  "flow": {"config": "flow/platform.mk", "sdc": ["constraints/mcc_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
