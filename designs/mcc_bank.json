{
  "top": "mcc_bank",
  "files": ["rtl/bank/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mcc_tb",
    "files": ["rtl/top/*.sv", "rtl/arb/*.sv", "tb/*.sv"],
    "instance": "dut.u_bank0",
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
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/platform.mk", "sdc": ["constraints/mcc_bank.ports.sdc", "constraints/mcc_bank.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
