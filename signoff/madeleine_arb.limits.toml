kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 4.0, fakeram7_64x256 = 4.0 }

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "shift", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "test_clk"
modes = ["func", "bist", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "capture_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["disp*", "cam*", "be*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["mem*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[goal]]
figure = "bench_min_channel_beats_pct"
min = 100
