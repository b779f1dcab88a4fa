{
  "top": "halfbeak_mtp",
  "files": [
    "rtl/common/*.sv",
    "rtl/sector/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halfbeak_mtp_tb",
    "files": [
      "model/mtp_model_pkg.sv",
      "tb/halfbeak_mtp_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist_coeff",
      "+test=windows",
      "+test=table",
      "+test=bcr",
      "+test=ties",
      "+test=reset_traffic",
      "+test=reset_core",
      "+test=reset_table",
      "+test=reset_reg",
      "+test=bist_fault +sram_fault=u_sector1*g_bank[3]:511:31:0",
      "+test=bist_fault +sram_alias=g_bank[1]:0:511"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "mtp_sector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/halfbeak_mtp.mk",
    "sdc": [
      "constraints/halfbeak_mtp.sdc",
      "constraints/halfbeak_mtp_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
