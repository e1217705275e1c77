include = "signoff/acl_match.limits.toml"
design = "designs/acl_match.json"

[files]
synth = "build/acl_match/1_synth.v"
def = "build/acl_match/6_final.def"
gds = "build/acl_match/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_match.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_match.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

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
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["res_*", "upd_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["flip_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["cfg_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_out_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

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
