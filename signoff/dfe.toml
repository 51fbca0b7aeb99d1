include = "signoff/dfe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dfe.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

[power]
mode = "func"
workload = "test=workload"
