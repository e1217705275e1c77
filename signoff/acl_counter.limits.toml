kind = "block"
kit = "asap7"

# twice the estimate of 23,000 placed cells
cells = 46000

[limits]
# 0.5% of the 2% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0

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

# outline fixed at RTL freeze: 220.482 x 110.430 um, 2:1 at 54%
[[goal]]
figure = "die_area_um2"
min = 24280
max = 24420
