{
  "top": "cwbf_group",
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
    "rtl/cwbf_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.555,
      "target_ns": 5.555
    },
    {
      "port": "clk_d2",
      "period_ns": 11.11,
      "target_ns": 11.11
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cwbf_group_tb",
    "files": [
      "tb/cwbf_group_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=delays",
      "+test=delays_mixed",
      "+test=weights",
      "+test=cfg",
      "+test=reset_coarse63",
      "+test=reset_mid",
      "+test=random",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cwbf_group/config.mk",
    "sdc": [
      "constraints/cwbf_group/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
