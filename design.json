{
  "top": "txfa",
  "files": ["rtl/txfa_pkg.sv", "rtl/txfa.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.962, "target_ns": 0.962},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "txfa_tb",
    "files": ["model/txfa_model_pkg.sv", "tb/txfa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/txfa_model_pkg.sv",
  "macros": ["fakeram7_2048x39", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txfa_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
