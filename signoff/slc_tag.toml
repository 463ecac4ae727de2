include = "signoff/slc_tag.limits.toml"
design = "designs/slc_tag.json"

[files]
synth = "build/slc_tag/synth.v"
def = "build/slc_tag/final.def"
gds = "build/slc_tag/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_tag.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_tag.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets of the partition
[[timing.port]]
name = ["req_valid", "req_op*", "req_addr*", "req_id*"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["req_wbuf*", "rsp_credit", "ack_credit"]
modes = ["func"]
input_ns = [0.01, 0.45]

[[timing.port]]
name = ["wbuf_*", "ack_valid", "ack_id*", "ack_hit", "ack_dirty", "ack_err", "err_*", "inject_done", "init_done"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fill_req_*"]
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["cmd_*", "wake_*", "sleep_group*"]
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["line_free*", "line_filled*", "wreg_drain*"]
modes = ["func"]
input_ns = [0.01, 0.49]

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
name = ["req_wbuf*", "rsp_credit", "ack_credit", "line_free*", "line_filled*", "wreg_drain*", "cfg_*", "rst_n"]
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

[[allow]]
what = "unread_input"
names = ["cfg_inject_bit[5]", "cfg_inject_bit[6]"]
reason = "a tag entry has 32 bits, so only the five low bits of the injection position reach the tag; the top bits serve the data codeword"
