kind = "block"
kit = "asap7"
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_write_beats_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 45600
