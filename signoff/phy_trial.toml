kind = "block"
kit = "asap7"
cells = 400000
design = "$phy_dir/phy_trial.json"

# The trial top is the PHY's, not a level of this design, and is run with --only on its layout and
# deck checks. make phy-signoff sets these variables for each macro's views.
[vars]
view = "dfe"
views = "build/handoff"
phy_dir = "build/phy"
core_period_ps = "941"
copy_top_file = "rtl/dfe.sv"
rtl_dir = "rtl"
copy_report = "build/copy_signoff/report.json"

[files]
synth = "$phy_dir/phy_trial.v"
def = "$phy_dir/2_route.def"
gds = "$phy_dir/phy_trial.gds"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The copy's own drc and lvs are those of an earlier run on the same GDS file.
[[macro]]
name = "$view"
lef = "$views/$view.lef"
gds = "$views/$view.gds"
lib = { slow = "$views/${view}_slow.lib", fast = "$views/${view}_fast.lib" }
model = ["$rtl_dir/*.sv", "$copy_top_file"]
report = "$copy_report"

# The copy's RTL instantiates the SRAM, so its entry is needed at the top as well.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["phy/phy_func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }
