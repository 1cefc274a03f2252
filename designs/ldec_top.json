{
  "top": "ldec_top",
  "files": [
    "rtl/ldec_code_pkg.sv",
    "rtl/ldec_clock_gate.sv",
    "rtl/ldec_sram_1p64x256.sv",
    "rtl/ldec_sram_2p128x64.sv",
    "rtl/ldec_permuter.sv",
    "rtl/ldec_cnu_slice.sv",
    "rtl/ldec_writeback.sv",
    "rtl/ldec_load.sv",
    "rtl/ldec_unload.sv",
    "rtl/ldec_eng_ctrl.sv",
    "rtl/ldec_engine.sv",
    "rtl/ldec_sync.sv",
    "rtl/ldec_reset_sync.sv",
    "rtl/ldec_ingress.sv",
    "rtl/ldec_dispatch.sv",
    "rtl/ldec_spine.sv",
    "rtl/ldec_collect.sv",
    "rtl/ldec_ahb_regs.sv",
    "rtl/ldec_cfg_cross.sv",
    "rtl/ldec_status_cross.sv",
    "rtl/ldec_top.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "ldec_engine"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "ldec_top_tb",
    "files": [
      "tb/ldec_tb_pkg.sv",
      "tb/ldec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=out_stall +seed=2",
      "+test=core_reset +seed=3",
      "+test=config_core_reset",
      "+test=ahb_reset +seed=4",
      "+test=one_iter",
      "+test=retry",
      "+test=registers",
      "+test=out_stall +seed=1",
      "+test=stall",
      "+test=sets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldec_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/ldec_top.cfg.tcl",
    "sdc": [
      "constraints/ldec_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_user_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI Architecture for Layered Decoding of QC-LDPC Codes With High Circulant Weight"
    ]
  }
}
