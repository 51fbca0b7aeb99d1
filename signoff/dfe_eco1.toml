include = ["signoff/dfe.limits.toml", "signoff/dfe_block.toml"]
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/dfe.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/dfe_shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }
