kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.689
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["req_*", "rsp_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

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
figure = "bench_lookups_per_kcycle"
min = 950

[[goal]]
figure = "bench_beats_per_kcycle"
min = 950

[[goal]]
figure = "die_area_um2"
max = 180100
