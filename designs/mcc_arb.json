{
  "top": "mcc_arb",
  "files": ["rtl/arb/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mcc_tb",
    "files": ["rtl/top/*.sv", "rtl/bank/*.sv", "tb/*.sv"],
    "instance": "dut.u_arb",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss +seed=1",
      "+test=watermark",
      "+test=release",
      "+test=axi_error",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=victim",
      "+test=starve",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcc_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/platform.mk", "sdc": ["constraints/mcc_arb.ports.sdc", "constraints/mcc_arb.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
