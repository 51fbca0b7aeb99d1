include = ["signoff/dfe_c.limits.toml", "signoff/dfe_block.toml"]
design = "$design"
patience = 3

# Revision 1's function from the patched copy that make builds in build/eco1, the description that
# signoff/dfe_eco1.toml names. Design description, final DEF and GDS without their suffix, and the
# netlist; make signoff-delivered sets them with -D to the hand-off views named dfe_c and to the copy's
# description of them, whose top is the wrapper dfe_c.
[vars]
design = "build/eco1/design.json"
layout = "build/dfe_c/flow/6_final"
netlist = "build/dfe_c/synth/dfe.v"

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
