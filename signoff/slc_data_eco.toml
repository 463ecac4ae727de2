include = "signoff/slc_data.limits.toml"
# the patched RTL, with the top's bench on it in the ECO revision (+revision=eco)
design = "designs/slc_data_eco.json"

# the base's routed layout with the changed cones brought in (make slc_data-eco)
[files]
synth = "build/slc_data_eco/synth.v"
def = "build/slc_data_eco/final.def"
gds = "build/slc_data_eco/final.gds"

# placement keeps the macros and every base cell where they stand
[frozen]
start = "build/slc_data/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_45560_", "_45582_", "u_retention.ret_req[1]$_DFFE_PP_"]
reason = "the two gates of the old hold logic that the mended retention inputs no longer read are removed, and the ret_req[1] register, whose output a new gate also reads, takes a stronger size and moves 5 um to a legal site"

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

# the top-level testbench on the patched RTL, in the ECO revision
[[extra_bench]]
top = "slc_tb"
files = [
  "build/eco/rtl/slc_ecc32_encode.sv",
  "build/eco/rtl/slc_ecc32_decode.sv",
  "build/eco/rtl/slc_sram_tag.sv",
  "build/eco/rtl/slc_regfile_decay.sv",
  "build/eco/rtl/slc_tag_*.sv",
  "build/eco/rtl/slc_tag.sv",
  "build/eco/rtl/slc_top_*.sv",
  "build/eco/rtl/slc_top.sv",
  "macros/fakeram_256x128.sv",
  "macros/fakeram_256x64.sv",
  "macros/fakeram7_128x64.sv",
  "macros/fakeregfile_128x64.sv",
  "model/slc_model.sv",
  "tb/slc_tb.sv"
]
inc = ["build/eco/rtl"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +revision=eco",
  "+test=misses +seed=1 +revision=eco",
  "+test=misses +seed=2 +revision=eco",
  "+test=ecc +revision=eco",
  "+test=retention +revision=eco",
  "+test=reset_core +revision=eco",
  "+test=reset_fabric +revision=eco",
  "+test=registers +revision=eco",
  "+test=review +revision=eco",
  "+test=reissue +revision=eco",
  "+test=line_holds +revision=eco",
  "+test=line_resets +revision=eco"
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

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
