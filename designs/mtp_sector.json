{
  "top": "mtp_sector",
  "files": [
    "rtl/common/*.sv",
    "rtl/sector/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mtp_sector_tb",
    "files": [
      "model/mtp_model_pkg.sv",
      "tb/mtp_sector_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parity",
      "+test=edges",
      "+test=table",
      "+test=bist",
      "+test=reset",
      "+test=bist_fault +sram_fault=g_bank[2]:511:17:0",
      "+test=bist_fault +sram_fault=g_bank[0]:0:0:1",
      "+test=bist_fault +sram_fault=g_bank[1]:0:31:0",
      "+test=bist_fault +sram_fault=g_bank[3]:511:4:1",
      "+test=bist_fault +sram_alias=g_bank[3]:0:511"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mtp_sector.mk",
    "sdc": [
      "constraints/mtp_sector.sdc",
      "constraints/mtp_sector_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
