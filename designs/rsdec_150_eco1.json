{
  "top": "rsdec",
  "files": [
    "build/rsdec_eco1/src/rtl/rsdec_pkg.sv",
    "build/rsdec_eco1/src/rtl/gf_mul.sv",
    "build/rsdec_eco1/src/rtl/gf_square.sv",
    "build/rsdec_eco1/src/rtl/gf_inv.sv",
    "build/rsdec_eco1/src/rtl/kit/ihp/rsdec_clock_buf.sv",
    "build/rsdec_eco1/src/rtl/kit/ihp/rsdec_clock_gate.sv",
    "build/rsdec_eco1/src/rtl/kit/ihp/rsdec_sync.sv",
    "build/rsdec_eco1/src/rtl/kit/ihp/rsdec_reset_sync.sv",
    "build/rsdec_eco1/src/rtl/kit/ihp/rsdec_node_ram.sv",
    "build/rsdec_eco1/src/rtl/kit/ihp/rsdec_sym_ram.sv",
    "build/rsdec_eco1/src/rtl/rsdec_input.sv",
    "build/rsdec_eco1/src/rtl/rsdec_reenc.sv",
    "build/rsdec_eco1/src/rtl/rsdec_interp_prep.sv",
    "build/rsdec_eco1/src/rtl/rsdec_interp_slice.sv",
    "build/rsdec_eco1/src/rtl/rsdec_interp.sv",
    "build/rsdec_eco1/src/rtl/rsdec_eval.sv",
    "build/rsdec_eco1/src/rtl/rsdec_search_rank.sv",
    "build/rsdec_eco1/src/rtl/rsdec_search_locator.sv",
    "build/rsdec_eco1/src/rtl/rsdec_search_result.sv",
    "build/rsdec_eco1/src/rtl/rsdec_search.sv",
    "build/rsdec_eco1/src/rtl/rsdec_output.sv",
    "build/rsdec_eco1/src/rtl/rsdec_regs.sv",
    "build/rsdec_eco1/src/rtl/rsdec_ring.sv",
    "build/rsdec_eco1/src/rtl/rsdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "build/rsdec_eco1/src/tb/rsdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rsdec_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/rsdec_eco1/src/tests/cases",
      "+test=errors +cases=build/rsdec_eco1/src/tests/cases",
      "+test=flow +seed=1 +cases=build/rsdec_eco1/src/tests/cases",
      "+test=flow +seed=2 +cases=build/rsdec_eco1/src/tests/cases",
      "+test=framing +cases=build/rsdec_eco1/src/tests/cases",
      "+test=channels +cases=build/rsdec_eco1/src/tests/cases",
      "+test=registers +cases=build/rsdec_eco1/src/tests/cases",
      "+test=core_reset +cases=build/rsdec_eco1/src/tests/cases",
      "+test=ring_reset +cases=build/rsdec_eco1/src/tests/cases",
      "+test=both_resets +cases=build/rsdec_eco1/src/tests/cases",
      "+test=mixed +seed=3 +cases=build/rsdec_eco1/src/tests/cases",
      "+test=lengths +late_scan +cases=build/rsdec_eco1/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rsdec_eco1/src/model/lcc.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rsdec_150_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
