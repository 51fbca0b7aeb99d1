include = ["signoff/dfe6.limits.toml", "signoff/dfe_block.toml"]
design = "build/dfe6/eco1/design.json"
patience = 3

[files]
synth = "build/dfe6/eco1/synth/dfe.v"
def = "build/dfe6/eco1/flow/6_final.def"
gds = "build/dfe6/eco1/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/dfe_shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }
