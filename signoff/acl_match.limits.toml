kind = "block"
kit = "asap7"

# twice the estimate of 21,000 placed cells
cells = 42000

[limits]
# 0.5% of the 2% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 169.452 x 203.580 um, 1.2:1 at 52%
[[goal]]
figure = "die_area_um2"
min = 34400
max = 34600
