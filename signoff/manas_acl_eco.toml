include = ["signoff/manas_acl.limits.toml", "signoff/manas_acl.bumps.toml"]
design = "designs/manas_acl_eco.json"
patience = 3

# The top's RTL and routed layout are those of release 1.2, since the counter's ECO leaves its
# abstract unchanged. Its GDS is merged again with the ECO counter's.
[files]
synth = "build/manas_acl/1_synth.v"
def = "build/manas_acl/6_final.def"
gds = "build/manas_acl_eco/6_final.gds"

[frozen]
start = "build/manas_acl/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top keeps its release 1.2 layout, whose DEF is the start of this run itself, so its netlist is compared; only its merged GDS takes the ECO counter"

[[mode]]
name = "func"
sdc = ["constraints/manas_acl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manas_acl.shift.sdc"]

# hardened partitions, with the views of their own runs
[[macro]]
name = "acl_match"
lef = "build/acl_match/acl_match.lef"
gds = "build/acl_match/6_final.gds"
lib = { slow = "build/acl_match/acl_match_slow.lib", typical = "build/acl_match/acl_match_typical.lib", fast = "build/acl_match/acl_match_fast.lib" }

[[macro]]
name = "acl_counter"
lef = "build/acl_counter_eco/acl_counter.lef"
gds = "build/acl_counter_eco/6_final.gds"
lib = { slow = "build/acl_counter_eco/acl_counter_slow.lib", typical = "build/acl_counter_eco/acl_counter_typical.lib", fast = "build/acl_counter_eco/acl_counter_fast.lib" }
report = "build/signoff/acl_counter_eco/report.json"

# memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_ring_sync.q", "u_ring_crossing.request", "u_ring_crossing.response_ack", "u_ring_crossing.core_event_ack", "u_ring_crossing.request_ack", "u_ring_crossing.response_req", "u_ring_crossing.core_event"]
reason = "four-phase request, response and core reset handshakes between the hub and the ring node, and the ring reset into the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_tag", "u_ring_node.payload", "u_config_hub.response_status", "u_config_hub.response_data", "u_config_hub.response_tag"]
reason = "request and response words held until the handshake acknowledges them"

# the ECO's own targets at the top: no cell added, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
