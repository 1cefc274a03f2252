{
  "top": "ldec_engine",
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
    "rtl/ldec_engine.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldec_engine_tb",
    "files": [
      "tb/ldec_tb_pkg.sv",
      "tb/ldec_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=awgn",
      "+test=retry",
      "+test=one_iter",
      "+test=saturate",
      "+test=weak",
      "+test=flow +seed=3",
      "+test=reset +seed=5",
      "+test=flow +seed=2",
      "+test=stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldec_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/ldec_engine.cfg.tcl",
    "sdc": [
      "constraints/ldec_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI Architecture for Layered Decoding of QC-LDPC Codes With High Circulant Weight"
    ]
  }
}
