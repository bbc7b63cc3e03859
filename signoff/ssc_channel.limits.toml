# Channel partition limits, from the Spreadwing-SSC specification
kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# Outline at RTL freeze: 54% starting utilization of the frozen design, about 2.5:1
[[goal]]
figure = "die_area_um2"
max = 10800

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.2
max = 2.8
