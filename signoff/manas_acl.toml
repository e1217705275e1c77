include = ["signoff/manas_acl.limits.toml", "signoff/manas_acl.bumps.toml"]
design = "designs/manas_acl.json"
patience = 3

[files]
synth = "build/manas_acl/1_synth.v"
def = "build/manas_acl/6_final.def"
gds = "build/manas_acl/6_final.gds"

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
lef = "build/acl_counter/acl_counter.lef"
gds = "build/acl_counter/6_final.gds"
lib = { slow = "build/acl_counter/acl_counter_slow.lib", typical = "build/acl_counter/acl_counter_typical.lib", fast = "build/acl_counter/acl_counter_fast.lib" }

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
