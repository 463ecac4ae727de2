{
  "top": "slc_tag",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_sync.sv",
    "rtl/slc_reset_sync.sv",
    "rtl/slc_ecc32_encode.sv",
    "rtl/slc_ecc32_decode.sv",
    "rtl/slc_sram_tag.sv",
    "rtl/slc_regfile_decay.sv",
    "rtl/slc_tag_*.sv",
    "rtl/slc_tag.sv"
  ],
  "inc": [
    "rtl"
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
    "top": "slc_tb",
    "files": [
      "rtl/slc_ecc72_encode.sv",
      "rtl/slc_ecc72_decode.sv",
      "rtl/slc_sram_data.sv",
      "rtl/slc_sram_check.sv",
      "rtl/slc_data_*.sv",
      "rtl/slc_data.sv",
      "rtl/slc_top_*.sv",
      "rtl/slc_top.sv",
      "macros/fakeram_256x128.sv",
      "macros/fakeram_256x64.sv",
      "macros/fakeram7_128x64.sv",
      "macros/fakeregfile_128x64.sv",
      "model/slc_model.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses +seed=1",
      "+test=misses +seed=2",
      "+test=ecc",
      "+test=retention",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=registers",
      "+test=review",
      "+test=reissue/reissue_pair/second_miss_wr/second_miss_ww/second_miss_own/stuck_tag_slots/write_registers/line_release/reset_write_back/write_register_banks/line_release_all/victim_wait/poison_inject/tag_inject_invalid",
      "+test=line_holds",
      "+test=line_resets"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tag"
  },
  "spec": "doc/interface.rst",
  "model": "model/slc_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_tag/config.mk",
    "sdc": [
      "constraints/slc_tag.sdc"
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
