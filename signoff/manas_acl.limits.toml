kind = "block"
kit = "asap7"

# twice the estimate of 10,000 placed cells
cells = 20000

[limits]
# 1.5% of the 2% per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings and asynchronous resets
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# parser, west edge
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# results, east edge
[[timing.port]]
name = ["act_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# time tick, north edge
[[timing.port]]
name = ["tick"]
modes = ["func"]
input_ns = [0.0, 0.5]

# register ring, north edge, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# scan ports, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# other ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput on random hits
[[goal]]
figure = "bench_packets_per_cycle"
min = 0.999

[[goal]]
figure = "bench_updates_per_cycle"
min = 3.996

# outline fixed at RTL freeze: 366.660 x 549.990 um, 1.5:1 with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
min = 201200
max = 202100
