{
  "top": "rsdec",
  "files": [
    "rtl/rsdec_pkg.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_square.sv",
    "rtl/gf_inv.sv",
    "rtl/kit/ihp/rsdec_clock_buf.sv",
    "rtl/kit/ihp/rsdec_clock_gate.sv",
    "rtl/kit/ihp/rsdec_sync.sv",
    "rtl/kit/ihp/rsdec_reset_sync.sv",
    "rtl/kit/ihp/rsdec_node_ram.sv",
    "rtl/kit/ihp/sym1024/rsdec_sym_store.sv",
    "rtl/rsdec_input.sv",
    "rtl/rsdec_reenc.sv",
    "rtl/rsdec_interp_prep.sv",
    "rtl/rsdec_interp_slice.sv",
    "rtl/rsdec_interp.sv",
    "rtl/rsdec_eval.sv",
    "rtl/rsdec_search_rank.sv",
    "rtl/rsdec_search_locator.sv",
    "rtl/rsdec_search_result.sv",
    "rtl/rsdec_search.sv",
    "rtl/rsdec_output.sv",
    "rtl/rsdec_regs.sv",
    "rtl/rsdec_ring.sv",
    "rtl/rsdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsdec_tb",
    "files": [
      "tb/rsdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=flow +seed=1",
      "+test=flow +seed=2",
      "+test=framing",
      "+test=channels",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=mixed +seed=3",
      "+test=lengths +late_scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lcc.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rsdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "RSDEC_SYM1024"
  ]
}
