kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "rcv_*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "pc_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name = "mp_*"
modes = ["func"]
input_pct = [0, 65]

[[timing.port]]
name = "flush_*"
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[power]
macro_mw.fakeregfile_64x64 = 2.5

[[goal]]
figure = "bench_dispatch_rate"
min = 8.0

[[goal]]
figure = "bench_retire_rate"
min = 8.0

[[goal]]
figure = "die_area_um2"
max = 23230
