{
  "top": "tpcc",
  "files": [
    "rtl/tpcc_sync.sv",
    "rtl/tpcc_rstsync.sv",
    "rtl/tpcc_clkgate.sv",
    "rtl/tpcc_sram.sv",
    "rtl/tpcc_mpk.sv",
    "rtl/tpcc_mpk_kernel.sv",
    "rtl/tpcc_mpk_mul.sv",
    "rtl/tpcc_nco.sv",
    "rtl/tpcc_nco_pdet.sv",
    "rtl/tpcc_nco_sine.sv",
    "rtl/tpcc_ring.sv",
    "rtl/tpcc_ring_node.sv",
    "rtl/tpcc_ring_regs.sv",
    "rtl/tpcc_rls.sv",
    "rtl/tpcc_rls_div.sv",
    "rtl/tpcc_rls_mac.sv",
    "rtl/tpcc_rls_mul.sv",
    "rtl/tpcc_rls_row.sv",
    "rtl/tpcc_rls_word.sv",
    "rtl/tpcc_shaper.sv",
    "rtl/tpcc_shaper_dll.sv",
    "rtl/tpcc_shaper_farrow.sv",
    "rtl/tpcc_shaper_fir.sv",
    "rtl/tpcc_shaper_mul.sv",
    "rtl/tpcc_symwin.sv",
    "rtl/tpcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tpcc_tb",
    "files": [
      "tb/tpcc_tb_pkg.sv",
      "tb/tpcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=8psk",
      "+test=16apsk",
      "+test=gaps",
      "+test=bursty",
      "+test=carrier",
      "+test=drift",
      "+test=ring",
      "+test=reset",
      "+test=window",
      "+test=rls"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpcc.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tpcc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
