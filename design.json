{
  "top": "lancetfish_ppp",
  "files": [
    "rtl/ppp_pkg.sv",
    "rtl/ppp_back.sv",
    "rtl/ppp_back_buffer.sv",
    "rtl/ppp_back_correct.sv",
    "rtl/ppp_back_delay.sv",
    "rtl/ppp_back_output.sv",
    "rtl/ppp_back_residual.sv",
    "rtl/ppp_block_syndrome.sv",
    "rtl/ppp_clock_gate.sv",
    "rtl/ppp_correlator.sv",
    "rtl/ppp_correlator_array.sv",
    "rtl/ppp_csa_tree.sv",
    "rtl/ppp_framing.sv",
    "rtl/ppp_front.sv",
    "rtl/ppp_matched_filter.sv",
    "rtl/ppp_rank.sv",
    "rtl/ppp_rank_bin.sv",
    "rtl/ppp_rank_crossbar.sv",
    "rtl/ppp_rank_decision.sv",
    "rtl/ppp_rank_tree.sv",
    "rtl/ppp_regfile.sv",
    "rtl/ppp_regfile_counter.sv",
    "rtl/ppp_reset_tree.sv",
    "rtl/ppp_residual.sv",
    "rtl/ppp_ring_node.sv",
    "rtl/ppp_sram.sv",
    "rtl/ppp_sync.sv",
    "rtl/ppp_whitening.sv",
    "rtl/lancetfish_ppp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lancetfish_ppp_tb",
    "files": [
      "tb/ppp_tb_pkg.sv",
      "tb/lancetfish_ppp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=inner",
      "+test=framing",
      "+test=edges",
      "+test=extremes",
      "+test=apply",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppp_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/lancetfish_ppp.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}