kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 1.0
fakeregfile_128x64 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.689
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"
max = 13200
