include = ["signoff/acl_counter.limits.toml", "signoff/acl_counter_eco.frozen.toml"]
design = "designs/acl_counter_eco.json"

# the patched RTL resynthesized, and the ECO on the routed release database
[files]
synth = "build/acl_counter_eco/1_synth.v"
def = "build/acl_counter_eco/6_final.def"
gds = "build/acl_counter_eco/6_final.gds"


[[mode]]
name = "func"
sdc = ["constraints/acl_counter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_counter.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# port budgets of the partition, derived in doc/budgets.rst
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["upd_valid", "upd_index", "upd_len", "tick", "cfg_window", "res_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["upd_stall", "res_out_*", "cfg_out_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["flip_*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the ECO's own targets: no start cell moved, and at most 1,000 cells added and 1,000 removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
