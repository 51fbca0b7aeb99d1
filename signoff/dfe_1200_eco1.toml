include = ["signoff/dfe_1200.limits.toml", "signoff/dfe_block.toml"]
design = "build/dfe_1200/eco1/design.json"
patience = 3

[files]
synth = "build/dfe_1200/eco1/synth/dfe.v"
def = "build/dfe_1200/eco1/flow/6_final.def"
gds = "build/dfe_1200/eco1/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/dfe_shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }
