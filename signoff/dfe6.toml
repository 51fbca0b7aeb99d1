include = ["signoff/dfe6.limits.toml", "signoff/dfe_block.toml"]
design = "$design"
patience = 3

# Design description, final DEF and GDS without their suffix, and the netlist. make signoff-delivered sets
# them with -D to the hand-off views named dfe6 and to design_dfe6_views.json, whose top is dfe6.
[vars]
design = "design_dfe6.json"
layout = "build/dfe6/flow/6_final"
netlist = "build/dfe6/synth/dfe.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/dfe_shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }
