{
  "top": "slc_data",
  "files": [
    "build/eco/rtl/slc_pkg.sv",
    "build/eco/rtl/slc_clock_gate.sv",
    "build/eco/rtl/slc_sync.sv",
    "build/eco/rtl/slc_reset_sync.sv",
    "build/eco/rtl/slc_ecc72_encode.sv",
    "build/eco/rtl/slc_ecc72_decode.sv",
    "build/eco/rtl/slc_sram_data.sv",
    "build/eco/rtl/slc_sram_check.sv",
    "build/eco/rtl/slc_data_*.sv",
    "build/eco/rtl/slc_data.sv"
  ],
  "inc": [
    "build/eco/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.689,
      "target_ns": 0.689
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slc_data_tb",
    "files": [
      "macros/fakeram_256x128.sv",
      "macros/fakeram_256x64.sv",
      "tb/slc_data_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+seed=1 +revision=eco",
      "+seed=2 +fills=any +revision=eco",
      "+test=poison +revision=eco"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/slc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_data/config.mk",
    "sdc": [
      "constraints/slc_data.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
