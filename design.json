{
  "top": "lancetfish_ppp",
  "files": ["rtl/ppp_pkg.sv", "rtl/ppp_*.sv", "rtl/lancetfish_ppp.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lancetfish_ppp_tb",
    "files": ["tb/ppp_tb_*.sv", "tb/lancetfish_ppp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=inner", "+test=framing", "+test=edges", "+test=extremes",
                 "+test=apply", "+test=ring", "+test=reset_core", "+test=reset_ring", "+test=reset_both", "+test=random"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppp_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/lancetfish_ppp.sdc"]},
  "goal": {"figure": "throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
