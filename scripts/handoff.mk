# HAND-OFF READ-BACK
# Each view in the hand-off folder is read back and held to the layout it came from. The checks read the
# flow's results and the hand-off files and never rebuild them.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_FLOW_DIR ?= $(BUILD)/flow
# The layer of the supply pins is read from the grid script, which must be the one that built the layout.
HANDOFF_PDN ?= flow/pdn.tcl
HANDOFF_POWER_RUN ?= $(BUILD)/checks/idle_power
HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS := dfe.gds dfe.lef dfe.v $(foreach corner,$(HANDOFF_CORNERS),dfe_$(corner).lib dfe_$(corner).spef) \
  dfe_func.sdc dfe_shift.sdc slices.tcl slices.tsv dfe_power.rpt

# The model may differ from the layout by the larger of these. Setup and hold tables are rounded to
# 0.01 ps and the load axis is interpolated between 2.88 and 23.04 fF, which took at most 0.7 ps on
# layout 8. 2 ps is a quarter of the 8 ps hold uncertainty of the constraints.
LIBERTY_TOLERANCE := --tolerance-ps 2 --tolerance-pct 1 --cap-tolerance-ff 0.01

.PHONY: handoff-power check-handoff check-handoff-files check-handoff-lef check-handoff-liberty \
  check-handoff-netlist check-handoff-power check-handoff-cases

# $(call handoff_refusal,NAME,COMMAND,WORD): COMMAND must fail and print WORD
define handoff_refusal
	@if $(2) > $(HANDOFF_CHECK_DIR)/cases/$(1).log 2>&1; then \
	  echo "$(1): passed, but the case must fail"; tail -5 $(HANDOFF_CHECK_DIR)/cases/$(1).log; exit 1; \
	elif ! grep -q "$(3)" $(HANDOFF_CHECK_DIR)/cases/$(1).log; then \
	  echo "$(1): failed without '$(3)'"; tail -5 $(HANDOFF_CHECK_DIR)/cases/$(1).log; exit 1; \
	else echo "$(1): refused as expected: $$(grep -m1 "$(3)" $(HANDOFF_CHECK_DIR)/cases/$(1).log)"; fi
endef

# POWER REPORT
# Full load and idle at the typical corner, from the activity windows of the last check-idle-power run and
# the parasitics of the routed layout, each window in a session of its own. That run must have simulated
# the netlist of this layout, so its copy of the netlist is compared first.
HANDOFF_POWER_DIR := $(HANDOFF_CHECK_DIR)/power
handoff-power:
	@$(call need,$(HANDOFF_POWER_RUN)/full.vcd $(HANDOFF_POWER_RUN)/idle.vcd $(HANDOFF_POWER_RUN)/sim.log \
	  $(HANDOFF_POWER_RUN)/layout/6_final.v $(HANDOFF_FLOW_DIR)/6_final.odb $(HANDOFF_FLOW_DIR)/6_final.spef)
	cmp $(HANDOFF_POWER_RUN)/layout/6_final.v $(HANDOFF_FLOW_DIR)/6_final.v
	@mkdir -p $(HANDOFF_POWER_DIR) $(HANDOFF_DIR)
	for window in full idle; do \
	  POWER_WINDOW=$$window POWER_OUT=$(HANDOFF_POWER_DIR)/$$window POWER_VCD=$(HANDOFF_POWER_RUN)/$$window.vcd \
	  POWER_DB=$(HANDOFF_FLOW_DIR)/6_final.odb POWER_SPEF=$(HANDOFF_FLOW_DIR)/6_final.spef \
	    $(PNR_RUN) scripts/power_report.tcl > $(HANDOFF_POWER_DIR)/$$window.log 2>&1 \
	    || { tail -20 $(HANDOFF_POWER_DIR)/$$window.log; exit 1; }; \
	done
	$(PYTHON) scripts/power_report.py --run-dir $(HANDOFF_POWER_DIR) --sim-log $(HANDOFF_POWER_RUN)/sim.log \
	  --layout $(HANDOFF_FLOW_DIR)/6_final.odb --spef $(HANDOFF_FLOW_DIR)/6_final.spef --out $(HANDOFF_DIR)/dfe_power.rpt

# CHECKS
check-handoff: check-handoff-files check-handoff-lef check-handoff-liberty check-handoff-netlist check-handoff-power

# Every view is there, and the GDS and SPEF files are the flow's own.
check-handoff-files:
	@$(call need,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)))
	cmp $(HANDOFF_FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/dfe.gds
	for corner in $(HANDOFF_CORNERS); do cmp $(HANDOFF_FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/dfe_$$corner.spef || exit 1; done

check-handoff-lef:
	@$(call need,$(HANDOFF_DIR)/dfe.lef $(HANDOFF_FLOW_DIR)/6_final.def)
	$(PYTHON) scripts/check_lef.py --lef $(HANDOFF_DIR)/dfe.lef --def $(HANDOFF_FLOW_DIR)/6_final.def \
	  --settings flow/settings.tcl --pdn $(HANDOFF_PDN)

# The block's own port timing at each corner, one session a corner, with the hand-off SPEF of that corner.
# The same sessions read back the constraints of both modes.
HANDOFF_TIMING_DIR := $(HANDOFF_CHECK_DIR)/liberty
$(HANDOFF_TIMING_DIR)/%.tsv: FORCE
	@$(call need,$(HANDOFF_FLOW_DIR)/6_final.odb $(HANDOFF_DIR)/dfe_$*.spef $(HANDOFF_DIR)/dfe_func.sdc \
	  $(HANDOFF_DIR)/dfe_shift.sdc)
	@mkdir -p $(HANDOFF_TIMING_DIR)
	LIBERTY_CHECK_CORNER=$* LIBERTY_CHECK_OUT=$@ LIBERTY_CHECK_SPEF=$(HANDOFF_DIR)/dfe_$*.spef \
	  LIBERTY_CHECK_MODES="func $(HANDOFF_DIR)/dfe_func.sdc shift $(HANDOFF_DIR)/dfe_shift.sdc" \
	  $(PNR_RUN) scripts/check_liberty.tcl > $(HANDOFF_TIMING_DIR)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_TIMING_DIR)/$*.log; exit 1; }
	grep -E "^(func|shift): read" $(HANDOFF_TIMING_DIR)/$*.log

check-handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING_DIR)/$(corner).tsv)
	@$(call need,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dfe_$(corner).lib))
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/check_liberty.py --liberty $(HANDOFF_DIR)/dfe_$$corner.lib --corner $$corner \
	    --timing $(HANDOFF_TIMING_DIR)/$$corner.tsv --def $(HANDOFF_FLOW_DIR)/6_final.def --sdc constraints/dfe_func.sdc \
	    $(LIBERTY_TOLERANCE) || exit 1; \
	done

# The equivalence check of the placed netlist, on the hand-off netlist in a folder of its own. Synthesis
# is never started from here, since its stages only guide the proof.
check-handoff-netlist:
	@$(call need,$(HANDOFF_DIR)/dfe.v $(SYNTH_NETLIST))
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) equiv EQUIV_NETLIST=$(HANDOFF_DIR)/dfe.v \
	  EQUIV_DIR=$(HANDOFF_CHECK_DIR)/equiv

check-handoff-power:
	@$(call need,$(HANDOFF_DIR)/dfe_power.rpt $(HANDOFF_DIR)/dfe.v)
	$(PYTHON) scripts/power_report.py --check $(HANDOFF_DIR)/dfe_power.rpt --netlist $(HANDOFF_DIR)/dfe.v \
	  --sdc constraints/dfe_func.sdc

# BAD INPUTS
# Copies of the hand-off views, each broken in one way, must be refused for it.
HANDOFF_CASES := $(HANDOFF_CHECK_DIR)/cases
HANDOFF_CASE_BUDGET ?= 900
LEF_CASE = $(PYTHON) scripts/check_lef.py --def $(HANDOFF_FLOW_DIR)/6_final.def --settings flow/settings.tcl \
  --pdn $(HANDOFF_PDN) --lef $(HANDOFF_CASES)/handoff_lef
LIBERTY_CASE = $(PYTHON) scripts/check_liberty.py --corner slow --timing $(HANDOFF_TIMING_DIR)/slow.tsv \
  --def $(HANDOFF_FLOW_DIR)/6_final.def --sdc constraints/dfe_func.sdc $(LIBERTY_TOLERANCE) \
  --liberty $(HANDOFF_CASES)/handoff_liberty_slow
POWER_CASE = $(PYTHON) scripts/power_report.py --netlist $(HANDOFF_DIR)/dfe.v --sdc constraints/dfe_func.sdc \
  --check $(HANDOFF_CASES)/handoff_power

check-handoff-cases: $(HANDOFF_TIMING_DIR)/slow.tsv
	@$(call need,$(addprefix $(HANDOFF_DIR)/,dfe.lef dfe_slow.lib dfe_slow.spef dfe.v dfe_power.rpt))
	@mkdir -p $(HANDOFF_CASES)
	head -c 1000000 $(HANDOFF_DIR)/dfe_slow.spef > $(HANDOFF_CASES)/handoff_files_short.spef
	$(call handoff_refusal,handoff_files_short,cmp $(HANDOFF_FLOW_DIR)/6_final.spef $(HANDOFF_CASES)/handoff_files_short.spef,EOF)

	$(PYTHON) tests/cases/handoff_lef_cases.py --lef $(HANDOFF_DIR)/dfe.lef --out $(HANDOFF_CASES)
	$(call handoff_refusal,handoff_lef_size,$(LEF_CASE)_size.lef,^size:)
	$(call handoff_refusal,handoff_lef_edge,$(LEF_CASE)_edge.lef,^edge:)
	$(call handoff_refusal,handoff_lef_supply,$(LEF_CASE)_supply.lef,^supply:)
	$(call handoff_refusal,handoff_lef_obstruction,$(LEF_CASE)_obstruction.lef,^obstruction:)

	$(PYTHON) tests/cases/handoff_liberty_cases.py --liberty $(HANDOFF_DIR)/dfe_slow.lib --out $(HANDOFF_CASES) \
	  --stem handoff_liberty_slow
	$(call handoff_refusal,handoff_liberty_area,$(LIBERTY_CASE)_area.lib,^area:)
	$(call handoff_refusal,handoff_liberty_arcs,$(LIBERTY_CASE)_arcs.lib,^arcs:)
	$(call handoff_refusal,handoff_liberty_capacitance,$(LIBERTY_CASE)_capacitance.lib,^capacitance:)
	$(call handoff_refusal,handoff_liberty_values,$(LIBERTY_CASE)_values.lib,^values:)

	$(PYTHON) tests/cases/handoff_power_cases.py --report $(HANDOFF_DIR)/dfe_power.rpt --out $(HANDOFF_CASES)
	$(call handoff_refusal,handoff_power_branch,$(POWER_CASE)_branch.rpt,^branch:)
	$(call handoff_refusal,handoff_power_sum,$(POWER_CASE)_sum.rpt,^sum:)

	$(PYTHON) tests/cases/handoff_netlist_invert.py --netlist $(HANDOFF_DIR)/dfe.v --out $(HANDOFF_CASES)/handoff_netlist_invert.v
	$(call handoff_refusal,handoff_netlist_invert,$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) equiv \
	  EQUIV_NETLIST=$(HANDOFF_CASES)/handoff_netlist_invert.v EQUIV_DIR=$(HANDOFF_CHECK_DIR)/equiv_case \
	  EQUIV_BUDGET=$(HANDOFF_CASE_BUDGET),$(EQUIV_DIFFERENCE))
