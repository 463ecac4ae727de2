{
  "top": "slc_top",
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
    "build/eco/rtl/slc_data.sv",
    "rtl/slc_ecc32_encode.sv",
    "rtl/slc_ecc32_decode.sv",
    "rtl/slc_sram_tag.sv",
    "rtl/slc_regfile_decay.sv",
    "rtl/slc_tag_*.sv",
    "rtl/slc_tag.sv",
    "rtl/slc_top_*.sv",
    "rtl/slc_top.sv"
  ],
  "inc": [
    "build/eco/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.689,
      "target_ns": 0.689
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
  "bench": {
    "top": "slc_tb",
    "files": [
      "macros/fakeram_256x128.sv",
      "macros/fakeram_256x64.sv",
      "macros/fakeram7_128x64.sv",
      "macros/fakeregfile_128x64.sv",
      "model/slc_model.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [
      "build/eco/rtl"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=eco",
      "+test=misses +seed=1 +revision=eco",
      "+test=misses +seed=2 +revision=eco",
      "+test=ecc +revision=eco",
      "+test=retention +revision=eco",
      "+test=reset_core +revision=eco",
      "+test=reset_fabric +revision=eco",
      "+test=registers +revision=eco",
      "+test=review +revision=eco",
      "+test=reissue/reissue_pair/second_miss_wr/second_miss_ww/second_miss_own/stuck_tag_slots/write_registers/line_release/reset_write_back/write_register_banks/line_release_all/victim_wait/poison_inject/tag_inject_invalid +revision=eco",
      "+test=line_holds +revision=eco",
      "+test=line_resets +revision=eco"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/slc_model.sv",
  "macros": [
    "slc_data",
    "slc_tag",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_top/config.mk",
    "sdc": [
      "constraints/slc_top.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ]
}
