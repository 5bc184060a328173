kind = "block"
kit = "asap7"
cells = 36000

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = "clk"
modes = ["func", "func_aged"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "func_aged", "shift", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "mesh_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mem_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func", "func_aged", "shift", "shift_aged"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x32 = 1.0

[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 337000
