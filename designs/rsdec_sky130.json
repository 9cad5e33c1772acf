{
  "top": "rsdec",
  "files": [
    "rtl/rsdec_pkg.sv",
    "rtl/gf_inv.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_square.sv",
    "rtl/rsdec.sv",
    "rtl/rsdec_eval.sv",
    "rtl/rsdec_input.sv",
    "rtl/rsdec_interp.sv",
    "rtl/rsdec_interp_prep.sv",
    "rtl/rsdec_interp_slice.sv",
    "rtl/rsdec_output.sv",
    "rtl/rsdec_reenc.sv",
    "rtl/rsdec_regs.sv",
    "rtl/rsdec_ring.sv",
    "rtl/rsdec_search.sv",
    "rtl/rsdec_search_locator.sv",
    "rtl/rsdec_search_rank.sv",
    "rtl/rsdec_search_result.sv",
    "rtl/kit/sky130/rsdec_clock_buf.sv",
    "rtl/kit/sky130/rsdec_clock_gate.sv",
    "rtl/kit/sky130/rsdec_node_ram.sv",
    "rtl/kit/sky130/rsdec_reset_sync.sv",
    "rtl/kit/sky130/rsdec_sym_ram.sv",
    "rtl/kit/sky130/rsdec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.76,
      "target_ns": 11.76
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
      "+test=framing",
      "+test=channels",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=lengths +late_scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rsdec_sky130_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
