{
  "top": "tme_top",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_sync.sv",
    "rtl/tme_clock_mux.sv",
    "rtl/tme_sram.sv",
    "rtl/tme_bank_ecc.sv",
    "rtl/tme_bank_match.sv",
    "rtl/tme_bank_rank.sv",
    "rtl/tme_bank_valid.sv",
    "rtl/tme_bank_wbuf.sv",
    "rtl/tme_bank.sv",
    "rtl/tme_arbiter_compare.sv",
    "rtl/tme_arbiter_replay.sv",
    "rtl/tme_arbiter_tournament.sv",
    "rtl/tme_arbiter_list.sv",
    "rtl/tme_arbiter.sv",
    "rtl/tme_reset.sv",
    "rtl/tme_ingress.sv",
    "rtl/tme_result.sv",
    "rtl/tme_mbist.sv",
    "rtl/tme_bist_tdr.sv",
    "rtl/tme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tme_tb",
    "files": [
      "model/tme_ref_pkg.sv",
      "tb/tme_tb_pkg.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=capacity",
      "+test=ecc",
      "+test=aged",
      "+test=config",
      "+test=resets",
      "+test=handshake",
      "+test=mbist",
      "+test=mbist_fault +seed=7",
      "+test=random +seed=1",
      "+test=model_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tme_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "tme_bank",
    "tme_arbiter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tme_top/config.mk",
    "sdc": [
      "constraints/tme_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}
