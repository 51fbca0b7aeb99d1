# HAND-OFF READ-BACK
# Each view in the hand-off folder is read back and held to the layout it came from. The checks read the
# flow's results and the hand-off files and never rebuild them.

HANDOFF_NAME ?= $(MACRO)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_FLOW_DIR ?= $(BUILD)/flow
HANDOFF_VIEW = $(HANDOFF_DIR)/$(HANDOFF_NAME)
# The layer of the supply pins is read from the grid script, which must be the one that built the layout.
HANDOFF_PDN ?= flow/pdn.tcl
HANDOFF_POWER_RUN ?= $(POWER_DIR)
HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS = $(addprefix $(HANDOFF_NAME),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  _func.sdc _shift.sdc _power.rpt .stil $(if $(HANDOFF_RENAMED),.def)) slices.tcl slices.tsv
# A derivative comes with an RTL wrapper of its own name, which sets its parameters on dfe, and the
# wrapper's testbench. A revision's patched copies of both stand in another folder.
HANDOFF_WRAPPER_SOURCE ?= phy
HANDOFF_WRAPPER = $(wildcard $(HANDOFF_WRAPPER_SOURCE)/$(HANDOFF_NAME).sv)
HANDOFF_WRAPPER_TB = $(HANDOFF_WRAPPER_SOURCE)/$(HANDOFF_NAME)_tb.sv
# The ID that the wrapper test wants, which the case of a wrapper with another region count must miss
HANDOFF_WRAPPER_WANT = want $(shell sed -n "s/.*ID_WANTED = 16'h\([0-9A-Fa-f]*\);.*/\1/p" $(HANDOFF_WRAPPER_TB) | tr A-F a-f)

# The model may differ from the layout by the larger of these. Setup and hold tables are rounded to
# 0.01 ps and the load axis is interpolated between 2.88 and 23.04 fF, which took at most 0.7 ps on
# layout 8. 2 ps is a quarter of the 8 ps hold uncertainty of the constraints.
LIBERTY_TOLERANCE := --tolerance-ps 2 --tolerance-pct 1 --cap-tolerance-ff 0.01

.PHONY: handoff-power check-handoff check-handoff-stil check-handoff-files check-handoff-lef check-handoff-liberty \
  check-handoff-netlist check-handoff-power check-handoff-wrapper check-handoff-cases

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
	  --layout $(HANDOFF_FLOW_DIR)/6_final.odb --spef $(HANDOFF_FLOW_DIR)/6_final.spef --design $(HANDOFF_NAME) \
	  --out $(HANDOFF_VIEW)_power.rpt

# CHECKS
check-handoff: check-handoff-files check-handoff-lef check-handoff-liberty check-handoff-netlist check-handoff-power check-handoff-stil \
  $(if $(HANDOFF_WRAPPER),check-handoff-wrapper)

# Every view is there and carries the macro's name. The GDS, SPEF and DEF are the flow's own but for that
# name: a view of the top module's own name must be a copy byte for byte, and a renamed GDS must hold the
# same cells, layers, shapes and instances once its top cell takes the name dfe again.
COMPARE_VIEW = $(PYTHON_EXE) scripts/compare_views.py $(1) --signed-off $(HANDOFF_FLOW_DIR)/$(2) --view $(3) \
  --name $(HANDOFF_NAME)
check-handoff-files:
	@$(call need,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)))
	$(PYTHON_EXE) scripts/check_view_names.py --dir $(HANDOFF_DIR) --name $(HANDOFF_NAME) \
	  $(if $(HANDOFF_WRAPPER),--wrapper)
	$(call COMPARE_VIEW,gds,6_final.gds,$(HANDOFF_VIEW).gds)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call COMPARE_VIEW,text,6_final.spef,$(HANDOFF_VIEW)_$$corner.spef) || exit 1; \
	done
	$(if $(HANDOFF_RENAMED),$(call COMPARE_VIEW,text,6_final.def,$(HANDOFF_VIEW).def))

check-handoff-lef:
	@$(call need,$(HANDOFF_VIEW).lef $(HANDOFF_FLOW_DIR)/6_final.def)
	$(PYTHON) scripts/check_lef.py --lef $(HANDOFF_VIEW).lef --def $(HANDOFF_FLOW_DIR)/6_final.def \
	  --settings flow/settings.tcl --pdn $(HANDOFF_PDN) --macro $(HANDOFF_NAME)

# The block's own port timing at each corner, one session a corner, with the hand-off SPEF of that corner.
# The same sessions read back the constraints of both modes.
HANDOFF_TIMING_DIR := $(HANDOFF_CHECK_DIR)/liberty
$(HANDOFF_TIMING_DIR)/%.tsv: FORCE
	@$(call need,$(HANDOFF_FLOW_DIR)/6_final.odb $(HANDOFF_VIEW)_$*.spef $(HANDOFF_VIEW)_func.sdc \
	  $(HANDOFF_VIEW)_shift.sdc)
	@mkdir -p $(HANDOFF_TIMING_DIR)
	LIBERTY_CHECK_CORNER=$* LIBERTY_CHECK_OUT=$@ LIBERTY_CHECK_SPEF=$(HANDOFF_VIEW)_$*.spef \
	  LIBERTY_CHECK_MODES="func $(HANDOFF_VIEW)_func.sdc shift $(HANDOFF_VIEW)_shift.sdc" \
	  $(PNR_RUN) scripts/check_liberty.tcl > $(HANDOFF_TIMING_DIR)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_TIMING_DIR)/$*.log; exit 1; }
	grep -E "^(func|shift): read" $(HANDOFF_TIMING_DIR)/$*.log

check-handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING_DIR)/$(corner).tsv)
	@$(call need,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib))
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/check_liberty.py --liberty $(HANDOFF_VIEW)_$$corner.lib --corner $$corner \
	    --timing $(HANDOFF_TIMING_DIR)/$$corner.tsv --def $(HANDOFF_FLOW_DIR)/6_final.def --sdc constraints/dfe_func.sdc \
	    --cell $(HANDOFF_NAME) $(LIBERTY_TOLERANCE) || exit 1; \
	done

# The equivalence check of the placed netlist, on the hand-off netlist in a folder of its own, with the
# RTL's top dfe against the netlist's module of the macro's name. Synthesis is never started from here,
# since its stages only guide the proof.
check-handoff-netlist:
	@$(call need,$(HANDOFF_VIEW).v $(SYNTH_NETLIST))
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) equiv EQUIV_NETLIST=$(HANDOFF_VIEW).v \
	  EQUIV_DIR=$(HANDOFF_CHECK_DIR)/equiv EQUIV_TOP=$(HANDOFF_NAME)
	grep -h "_top:" $(HANDOFF_CHECK_DIR)/equiv/job.yaml

# Every chain of the scan description traced through the delivered netlist, cell by cell with its polarity
check-handoff-stil:
	@$(call need,$(HANDOFF_VIEW).stil $(HANDOFF_VIEW).v)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/check_stil.py --stil $(HANDOFF_VIEW).stil --netlist $(HANDOFF_VIEW).v \
	  --table $(HANDOFF_CHECK_DIR)/stil_chains.rst

check-handoff-power:
	@$(call need,$(HANDOFF_VIEW)_power.rpt $(HANDOFF_VIEW).v)
	$(PYTHON) scripts/power_report.py --check $(HANDOFF_VIEW)_power.rpt --netlist $(HANDOFF_VIEW).v \
	  --sdc constraints/dfe_func.sdc

# RTL WRAPPER
# The wrapper is read with the RTL and none of the design description's macros, as a top that
# instantiates it would read it, so the region count must come from its own parameter. Its testbench
# reads the ID register, which holds the region count, through the ring.
HANDOFF_WRAPPER_DIR := $(HANDOFF_CHECK_DIR)/wrapper
HANDOFF_WRAPPER_FILES = $(RTL) models/fakeram7_128x64.sv tb/dfe_kit_cells.sv
check-handoff-wrapper: RTL_DEFINES :=
check-handoff-wrapper:
	@$(call need,$(HANDOFF_VIEW).sv $(HANDOFF_WRAPPER_TB))
	@mkdir -p $(HANDOFF_WRAPPER_DIR)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(HANDOFF_NAME) $(HANDOFF_VIEW).sv $(HANDOFF_WRAPPER_FILES)
	printf "%s\n" $(abspath $(HANDOFF_WRAPPER_TB) $(HANDOFF_VIEW).sv $(HANDOFF_WRAPPER_FILES)) \
	  > $(HANDOFF_WRAPPER_DIR)/files.f
	$(call check_sim,$(HANDOFF_WRAPPER_DIR),$(HANDOFF_NAME)_tb); status=$$?; \
	  grep -E "ID|passed" $(HANDOFF_WRAPPER_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed" $(HANDOFF_WRAPPER_DIR)/sim.log

# DELIVERED VIEWS IN DRC AND LVS
# Sign-off's drc and lvs on the renamed GDS, held to the renamed DEF, in a folder of their own. Sign-off
# takes the top cell from the design description, so the views are read with a description whose top is
# the wrapper of the macro's name. That description has no bench and serves these two checks alone.
SIGNOFF_DELIVERED_DIR ?= $(BUILD)/signoff_delivered
SIGNOFF_DELIVERED_DESIGN ?= design_$(HANDOFF_NAME)_views.json
.PHONY: signoff-delivered
signoff-delivered:
	@$(if $(HANDOFF_RENAMED),,echo "the views of $(HANDOFF_NAME) are the signed-off layout; only the derivatives are renamed"; exit 1)
	@$(call need,$(SIGNOFF_DELIVERED_DESIGN) $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).def $(HANDOFF_VIEW).v)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only drc,lvs --out $(SIGNOFF_DELIVERED_DIR) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  -D design=$(SIGNOFF_DELIVERED_DESIGN) -D layout=$(HANDOFF_VIEW) -D netlist=$(HANDOFF_VIEW).v

# BAD INPUTS
# Copies of the hand-off views, each broken in one way, must be refused for it. The name cases leave one
# view with another name: dfe in the views of a renamed macro, as the flow writes them, and dfe6 in those
# of dfe.
HANDOFF_CASES := $(HANDOFF_CHECK_DIR)/cases
HANDOFF_CASE_BUDGET ?= 900
HANDOFF_OTHER_NAME = $(if $(HANDOFF_RENAMED),dfe,dfe6)
LEF_CASE = $(PYTHON) scripts/check_lef.py --def $(HANDOFF_FLOW_DIR)/6_final.def --settings flow/settings.tcl \
  --pdn $(HANDOFF_PDN) --macro $(HANDOFF_NAME) --lef $(HANDOFF_CASES)/handoff_lef
LIBERTY_CASE = $(PYTHON) scripts/check_liberty.py --corner slow --timing $(HANDOFF_TIMING_DIR)/slow.tsv \
  --def $(HANDOFF_FLOW_DIR)/6_final.def --sdc constraints/dfe_func.sdc --cell $(HANDOFF_NAME) $(LIBERTY_TOLERANCE) \
  --liberty $(HANDOFF_CASES)/handoff_liberty_slow
POWER_CASE = $(PYTHON) scripts/power_report.py --netlist $(HANDOFF_VIEW).v --sdc constraints/dfe_func.sdc \
  --check $(HANDOFF_CASES)/handoff_power
STIL_CASE = $(PYTHON) scripts/check_stil.py --netlist $(HANDOFF_VIEW).v --stil
NAMES_CASE = $(PYTHON_EXE) scripts/check_view_names.py --name $(HANDOFF_NAME) --dir $(HANDOFF_CASES)/handoff_names
NAMES_REFUSAL = ^name: .* carries $(HANDOFF_OTHER_NAME)

check-handoff-cases: $(HANDOFF_TIMING_DIR)/slow.tsv $(if $(HANDOFF_WRAPPER),check-handoff-wrapper-case)
	@$(call need,$(addprefix $(HANDOFF_VIEW),.gds .lef _slow.lib _slow.spef .v _power.rpt .stil))
	@mkdir -p $(HANDOFF_CASES)
	head -c 1000000 $(HANDOFF_VIEW)_slow.spef > $(HANDOFF_CASES)/handoff_files_short.spef
	$(call handoff_refusal,handoff_files_short,$(call COMPARE_VIEW,text,6_final.spef,$(HANDOFF_CASES)/handoff_files_short.spef),goes on)

	$(PYTHON_EXE) tests/cases/handoff_rename_cases.py --dir $(HANDOFF_DIR) --name $(HANDOFF_NAME) \
	  --other $(HANDOFF_OTHER_NAME) --out $(HANDOFF_CASES)
	$(call handoff_refusal,handoff_names_gds,$(NAMES_CASE)_gds,$(NAMES_REFUSAL))
	$(call handoff_refusal,handoff_names_netlist,$(NAMES_CASE)_netlist,$(NAMES_REFUSAL))
	$(call handoff_refusal,handoff_names_lef,$(NAMES_CASE)_lef,$(NAMES_REFUSAL))
	$(call handoff_refusal,handoff_names_liberty,$(NAMES_CASE)_liberty,$(NAMES_REFUSAL))
	$(call handoff_refusal,handoff_names_spef,$(NAMES_CASE)_spef,$(NAMES_REFUSAL))
	$(call handoff_refusal,handoff_names_sdc,$(NAMES_CASE)_sdc,$(NAMES_REFUSAL))
	$(if $(HANDOFF_RENAMED),$(call handoff_refusal,handoff_names_def,$(NAMES_CASE)_def,$(NAMES_REFUSAL)))
	$(call handoff_refusal,handoff_names_wrong,$(PYTHON_EXE) scripts/check_view_names.py --dir $(HANDOFF_DIR) \
	  --name $(HANDOFF_OTHER_NAME),^missing: )
	$(call handoff_refusal,handoff_compare_shape,$(call COMPARE_VIEW,gds,6_final.gds,$(HANDOFF_CASES)/handoff_compare_shape.gds),$(if $(HANDOFF_RENAMED),^shapes: 1 ,^bytes:))
	$(if $(HANDOFF_RENAMED),$(call handoff_refusal,handoff_compare_moved,$(call COMPARE_VIEW,text,6_final.def,$(HANDOFF_CASES)/handoff_compare_moved.def),^line ))

	$(PYTHON) tests/cases/handoff_lef_cases.py --lef $(HANDOFF_VIEW).lef --out $(HANDOFF_CASES)
	$(call handoff_refusal,handoff_lef_size,$(LEF_CASE)_size.lef,^size:)
	$(call handoff_refusal,handoff_lef_edge,$(LEF_CASE)_edge.lef,^edge:)
	$(call handoff_refusal,handoff_lef_supply,$(LEF_CASE)_supply.lef,^supply:)
	$(call handoff_refusal,handoff_lef_obstruction,$(LEF_CASE)_obstruction.lef,^obstruction:)

	$(PYTHON) tests/cases/handoff_liberty_cases.py --liberty $(HANDOFF_VIEW)_slow.lib --out $(HANDOFF_CASES) \
	  --stem handoff_liberty_slow --cell $(HANDOFF_NAME)
	$(call handoff_refusal,handoff_liberty_area,$(LIBERTY_CASE)_area.lib,^area:)
	$(call handoff_refusal,handoff_liberty_arcs,$(LIBERTY_CASE)_arcs.lib,^arcs:)
	$(call handoff_refusal,handoff_liberty_capacitance,$(LIBERTY_CASE)_capacitance.lib,^capacitance:)
	$(call handoff_refusal,handoff_liberty_values,$(LIBERTY_CASE)_values.lib,^values:)

	$(PYTHON) tests/cases/handoff_power_cases.py --report $(HANDOFF_VIEW)_power.rpt --out $(HANDOFF_CASES)
	$(call handoff_refusal,handoff_power_branch,$(POWER_CASE)_branch.rpt,^branch:)
	$(call handoff_refusal,handoff_power_sum,$(POWER_CASE)_sum.rpt,^sum:)

	for case in swapped polarity; do \
	  $(PYTHON) tests/cases/stil_cases.py $$case $(HANDOFF_VIEW).stil $(HANDOFF_CASES)/handoff_stil_$$case.stil || exit 1; \
	done
	$(call handoff_refusal,handoff_stil_swapped,$(STIL_CASE) $(HANDOFF_CASES)/handoff_stil_swapped.stil,^READ-BACK FAIL)
	$(call handoff_refusal,handoff_stil_polarity,$(STIL_CASE) $(HANDOFF_CASES)/handoff_stil_polarity.stil,^READ-BACK FAIL)

	$(PYTHON) tests/cases/handoff_netlist_invert.py --netlist $(HANDOFF_VIEW).v --out $(HANDOFF_CASES)/handoff_netlist_invert.v
	$(call handoff_refusal,handoff_netlist_invert,$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) equiv \
	  EQUIV_NETLIST=$(HANDOFF_CASES)/handoff_netlist_invert.v EQUIV_DIR=$(HANDOFF_CHECK_DIR)/equiv_case \
	  EQUIV_TOP=$(HANDOFF_NAME) EQUIV_BUDGET=$(HANDOFF_CASE_BUDGET),$(EQUIV_DIFFERENCE))

# The wrapper with the region count of dfe reads the ID of four regions, and one with the two resets
# swapped still lints and reads the ID but is refused by the port check of the names.
.PHONY: check-handoff-wrapper-case
check-handoff-wrapper-case:
	@$(call need,$(HANDOFF_VIEW).sv $(HANDOFF_VIEW).lef)
	@rm -rf $(HANDOFF_CASES)/handoff_wrapper_swapped; mkdir -p $(HANDOFF_CASES)/handoff_wrapper_swapped
	ln -s $(abspath $(filter-out %.sv,$(wildcard $(HANDOFF_DIR)/*))) $(HANDOFF_CASES)/handoff_wrapper_swapped/
	sed -f tests/cases/handoff_wrapper_swapped.sed $(HANDOFF_VIEW).sv > $(HANDOFF_CASES)/handoff_wrapper_swapped/$(HANDOFF_NAME).sv
	$(call handoff_refusal,handoff_wrapper_swapped,$(PYTHON_EXE) scripts/check_view_names.py --name $(HANDOFF_NAME) \
	  --dir $(HANDOFF_CASES)/handoff_wrapper_swapped --wrapper,^wrapper: pin core_rst_n of dfe is driven by ring_rst_n)
	@mkdir -p $(HANDOFF_CASES)/handoff_wrapper_regions
	sed -f tests/cases/handoff_wrapper_regions$(if $(filter dfe_c,$(HANDOFF_NAME)),_dfe_c).sed $(HANDOFF_VIEW).sv \
	  > $(HANDOFF_CASES)/handoff_wrapper_regions/$(HANDOFF_NAME).sv
	@! cmp -s $(HANDOFF_VIEW).sv $(HANDOFF_CASES)/handoff_wrapper_regions/$(HANDOFF_NAME).sv \
	  || { echo "the case changed nothing"; exit 1; }
	$(call handoff_refusal,handoff_wrapper_regions,$(MAKE) --no-print-directory check-handoff-wrapper \
	  HANDOFF_DIR=$(HANDOFF_CASES)/handoff_wrapper_regions HANDOFF_CHECK_DIR=$(HANDOFF_CASES)/handoff_wrapper_regions,$(HANDOFF_WRAPPER_WANT))
