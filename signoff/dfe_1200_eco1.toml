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

# Revision 1 is made on revision 0's final layout by connections alone. The seven spare flops that it
# uses take the names of their registers in the patched RTL, so they count as removed under their old
# names and as added, and as new sinks of the tree, under the new ones.
[frozen]
start = "build/dfe_1200/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_lane0_0_9", "spare_lane1_0_10", "spare_lane2_1_10", "spare_lane3_1_10", "spare_lane4_0_10", "spare_lane5_0_10", "spare_ring_0_9",
          "g_lane[0].u_lane.clip_q$_DFF_P_", "g_lane[1].u_lane.clip_q$_DFF_P_", "g_lane[2].u_lane.clip_q$_DFF_P_", "g_lane[3].u_lane.clip_q$_DFF_P_", "g_lane[4].u_lane.clip_q$_DFF_P_", "g_lane[5].u_lane.clip_q$_DFF_P_", "u_ring.clipped_q$_SDFF_PP0_"]
reason = "the seven spare flops of revision 1 renamed to their registers in the patched RTL, so that equivalence, the scan description and the pattern test name them as every other register; they keep their masters, places and orientations"
