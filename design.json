{
  "top": "cwbf_top",
  "files": [
    "rtl/cwbf_sync.sv",
    "rtl/cwbf_clock_gate.sv",
    "rtl/cwbf_sram_512x32.sv",
    "rtl/cwbf_phase_gates.sv",
    "rtl/cwbf_packer.sv",
    "rtl/cwbf_bank.sv",
    "rtl/cwbf_serializer.sv",
    "rtl/cwbf_popcount.sv",
    "rtl/cwbf_group_cfg.sv",
    "rtl/cwbf_group.sv",
    "rtl/cwbf_clkgen.sv",
    "rtl/cwbf_ahb_slave.sv",
    "rtl/cwbf_cdc_bridge.sv",
    "rtl/cwbf_regs.sv",
    "rtl/cwbf_beam_sum.sv",
    "rtl/cwbf_nco_table.sv",
    "rtl/cwbf_nco.sv",
    "rtl/cwbf_mixer.sv",
    "rtl/cwbf_cic1.sv",
    "rtl/cwbf_cic2.sv",
    "rtl/cwbf_halfband.sv",
    "rtl/cwbf_clutter.sv",
    "rtl/cwbf_out_stream.sv",
    "rtl/cwbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.555,
      "target_ns": 5.555
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwbf_top_tb",
    "files": [
      "tb/cwbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=steps",
      "+test=delays",
      "+test=backpressure",
      "+test=ahb",
      "+test=rst_alone",
      "+test=hrst_alone",
      "+test=resets_both",
      "+test=rst_phase",
      "+test=coarse63",
      "+test=collisions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "cwbf_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cwbf_top/config.mk",
    "sdc": [
      "constraints/cwbf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clk_per_sample",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
