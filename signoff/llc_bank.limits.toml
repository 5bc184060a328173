kind = "block"
kit = "asap7"
cells = 52000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x32 = 1.0

[[goal]]
figure = "die_area_um2"
max = 63000
