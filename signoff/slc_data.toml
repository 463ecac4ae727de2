include = "signoff/slc_data.limits.toml"
design = "designs/slc_data.json"

[files]
synth = "build/slc_data/synth.v"
def = "build/slc_data/final.def"
gds = "build/slc_data/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_data.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_data.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[power]
workload = "test=workload"

[[extra_bench]]
top = "slc_tb"
files = [
  "rtl/slc_ecc32_encode.sv",
  "rtl/slc_ecc32_decode.sv",
  "rtl/slc_sram_tag.sv",
  "rtl/slc_regfile_decay.sv",
  "rtl/slc_tag_*.sv",
  "rtl/slc_tag.sv",
  "rtl/slc_top_*.sv",
  "rtl/slc_top.sv",
  "macros/fakeram_256x128.sv",
  "macros/fakeram_256x64.sv",
  "macros/fakeram7_128x64.sv",
  "macros/fakeregfile_128x64.sv",
  "model/slc_model.sv",
  "tb/slc_tb.sv"
]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=misses +seed=1",
  "+test=misses +seed=2",
  "+test=ecc",
  "+test=retention",
  "+test=reset_core",
  "+test=reset_fabric",
  "+test=registers",
  "+test=review",
  "+test=reissue",
  "+test=line_holds",
  "+test=line_resets"
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets of the partition
[[timing.port]]
name = ["cmd_*", "wake_*", "sleep_group*"]
modes = ["func"]
input_ns = [0.01, 0.45]

[[timing.port]]
name = ["wdata*", "wstrb*"]
modes = ["func"]
input_ns = [0.01, 0.49]

[[timing.port]]
name = ["line_free*", "line_filled*", "wreg_drain*", "err_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["fill_*", "wb_grant", "wb_done"]
modes = ["func"]
input_ns = [0.01, 0.45]

[[timing.port]]
name = ["wb_req", "wb_valid", "wb_line*", "wb_data*", "wb_err", "wb_last"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["ret_req*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.01, 0.45]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.01, 0.4]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# inputs from flops keep their 10 ps early limit while the chains shift
[[timing.port]]
name = ["cmd_*", "wake_*", "sleep_group*", "wdata*", "wstrb*", "fill_*", "wb_grant", "wb_done", "cfg_*", "rst_n"]
modes = ["shift"]
input_pct = [0.1, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
