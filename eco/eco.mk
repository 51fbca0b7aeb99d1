# REVISION 1
# Revision 1 is a metal-only change of the released layout. Its RTL, model and testbench are those of
# revision 0 with eco/revision1.patch applied to a copy in the build folder, and its layout is made from
# revision 0's final database by the stage script flow/revision1.tcl. Revision 0 builds as before.

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/revision1.patch
ECO_DESIGN := $(ECO_DIR)/design.json
# Every design description is copied, since the patch adds the new bench run to each of them, and so are
# the wrapper of dfe6, its testbench and its views description, since the patch changes the testbench.
ECO_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv phy/*.sv design_*_views.json) design.json design_1200.json \
  design_dfe6.json)
ECO_LEVEL := $(DESIGN_NAME)_eco1
ECO_SIGNOFF_CONFIG := signoff/$(ECO_LEVEL).toml
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/dfe.v

# PATCHED COPY
# The copy is made again whenever the patch, a copied file or the writer of its design description changes.
.PHONY: eco1-src eco1-synth FORCE_ECO
FORCE_ECO:

$(ECO_DIR)/src.stamp: FORCE_ECO
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/$(DESIGN_JSON) --copy $(ECO_SRC) --out $@

# A renamed macro's views are read with a description whose top is its wrapper.
ECO_VIEWS_DESIGN = $(ECO_DIR)/design_$(HANDOFF_NAME)_views.json
$(ECO_VIEWS_DESIGN): $(ECO_DESIGN)
	$(PYTHON) scripts/eco_design.py --views --design $(ECO_SRC)/design_$(HANDOFF_NAME)_views.json --copy $(ECO_SRC) \
	  --out $@

eco1-src: $(ECO_DESIGN) $(if $(HANDOFF_RENAMED),$(ECO_VIEWS_DESIGN))

# The patched RTL, synthesized as revision 0's, is the reference of the equivalence check.
eco1-synth: $(ECO_SYNTH_NETLIST)

# PATCHED BENCH
# The patched bench on the patched RTL with the runs of the copy's design description, through the
# bench targets of the simulator's make include. The history run is left out: it carries the group
# count past 65,536 and takes most of the time, and sign-off's bench check runs it.
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_BENCH_SELECT ?= --skip history

.PHONY: eco1-bench eco1-bench-case eco1-bench-case-run eco1-lint
eco1-bench: $(ECO_DESIGN)
	runs="$$($(PYTHON) scripts/bench_runs.py $(ECO_DESIGN) $(ECO_BENCH_SELECT))" && \
	  $(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR) \
	    BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" BENCH_RUNS="$$runs"

# The patch with tests/cases/eco1_clear_any_write.patch on top, whose RTL clears clipped on every
# core write: the range run, which goes on with the clipped tests, must fail.
ECO_CASE_DIR = $(ECO_DIR)/case
eco1-bench-case:
	@mkdir -p $(ECO_CASE_DIR) $(CHECKS_DIR)
	cat $(ECO_PATCH) tests/cases/eco1_clear_any_write.patch > $(ECO_CASE_DIR)/revision1.patch
	$(call expect_failure,eco1_bench_case,$(MAKE) --no-print-directory eco1-bench-case-run,register 0x02 read 0000)

eco1-bench-case-run:
	$(MAKE) --no-print-directory eco1-bench ECO_DIR=$(ECO_CASE_DIR) ECO_PATCH=$(ECO_CASE_DIR)/revision1.patch \
	  ECO_BENCH_SELECT="--only range"; status=$$?; \
	  grep -h "BENCH FAIL" $(ECO_CASE_DIR)/bench/verilator/range.log | head -5; exit $$status

# The lint target on the patched RTL
eco1-lint: $(ECO_DESIGN)
	$(MAKE) --no-print-directory lint RTL="$(addprefix $(ECO_SRC)/,$(RTL))"

# MAPPING
# The nets of each function are found in revision 0's final netlist by simulation, and the change is mapped
# onto the nearest free spare cells. The edits are remade when the netlist, the reference or a script
# changes.
ECO_FLOW := $(ECO_DIR)/flow
ECO_REGIONS = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; print(d.get("DFE_NUM_REGIONS", 4))')
ECO_LIBS = $(foreach kind,INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib,$(foreach flavour,LVT SLVT RVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(subst %,$(flavour),$(kind))))
ECO_MAP_INPUTS = scripts/eco_map.py scripts/eco_nets.py eco/spares_avoid.tsv $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def \
  $(ECO_SYNTH_NETLIST)

$(ECO_FLOW)/map.stamp: $(FLOW_DIR)/6_final.odb $(ECO_SYNTH_NETLIST) FORCE_ECO
	@mkdir -p $(ECO_FLOW)
	@sha256sum $(ECO_MAP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) FORCE_ECO
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) synth

$(ECO_FLOW)/edits.tsv: $(ECO_FLOW)/map.stamp
	$(PYTHON) scripts/eco_map.py --netlist $(FLOW_DIR)/6_final.v --def $(FLOW_DIR)/6_final.def \
	  $(addprefix --lib ,$(ECO_LIBS)) --regions $(ECO_REGIONS) --reference $(ECO_SYNTH_NETLIST) \
	  --avoid eco/spares_avoid.tsv --configuration $(DESIGN_NAME) \
	  --edits $@ --report $(ECO_FLOW)/mapping.tsv --nets $(ECO_FLOW)/nets.tsv

# METAL-ONLY STAGE
# Edit, route in a scratch database with every other net held, splice, and the final session. The
# stage fails on a router marker, and on setup or hold missed in either mode.
ECO_STAGE = FLOW_DIR=$(ECO_FLOW) REVISION1_START=$(FLOW_DIR)/6_final.odb REVISION1_SESSION=$(1) \
  $(PNR_RUN) flow/revision1.tcl > $(ECO_FLOW)/logs/7_$(1).log 2>&1 || { tail -30 $(ECO_FLOW)/logs/7_$(1).log; exit 1; }

$(ECO_FLOW)/stage.stamp: $(ECO_FLOW)/edits.tsv FORCE_ECO
	@sha256sum flow/revision1.tcl flow/def_splice.py flow/settings.tcl $(ECO_FLOW)/edits.tsv $(FLOW_SDC) \
	  constraints/dfe_shift.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/stage.stamp
	@mkdir -p $(ECO_FLOW)/logs
	@start=$$(date +%s); \
	$(call ECO_STAGE,edit); \
	$(call ECO_STAGE,route); \
	$(PYTHON) flow/def_splice.py --base $(ECO_FLOW)/7_edit.def --routed $(ECO_FLOW)/7_route.def \
	  --nets $(ECO_FLOW)/changed_nets.txt --out $(ECO_FLOW)/7_splice.def; \
	$(call ECO_STAGE,final); \
	echo "7_revision1: $$(( $$(date +%s) - start )) s" | tee $(ECO_FLOW)/logs/7_revision1.time
	@grep "revision 1:" $(ECO_FLOW)/logs/7_edit.log $(ECO_FLOW)/logs/7_route.log
	@cat $(ECO_FLOW)/reports/6_final_summary.rpt

$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.sdc $(ECO_FLOW)/6_final.spef: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb
	$(STREAM) --def $(ECO_FLOW)/6_final.def --gds $@ > $(ECO_FLOW)/logs/7_stream.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/7_stream.log; exit 1; }

.PHONY: eco1 eco1-map
eco1-map: $(ECO_FLOW)/edits.tsv
eco1: $(ECO_FLOW)/6_final.gds

# SIGN-OFF OF REVISION 1
# Sign-off of the revision 1 level, its report kept beside the layout, and the project's own checks on
# its final DEF and netlist: the chains are traced again, with the seven new links, and the four-state
# reset check, the idle power and the bench runs take the patched RTL, model and testbench.
ECO_CHECKS = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) CHECK_SLOTS=$(FLOW_DIR)/slices.tsv \
  BENCH_TB_DIR=$(ECO_SRC)/tb SPARE_EDITS=$(ECO_FLOW)/edits.tsv

.PHONY: signoff-eco1 checks-eco1
signoff-eco1: eco1
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)); verdict=$$?; \
	  mkdir -p $(ECO_DIR)/copy_signoff; cp build/signoff/$(ECO_LEVEL)/report.json $(ECO_DIR)/copy_signoff/ || verdict=1; \
	  $(MAKE) --no-print-directory -k checks-eco1; checks=$$?; exit $$((verdict || checks))

checks-eco1:
	$(ECO_CHECKS) -k checks

# RECORD
# Nets rerouted, layers touched and wire lengths against revision 0, and the picture of the changed nets
# over revision 0's layout in runs/.
ECO_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
.PHONY: eco1-record
eco1-record:
	@$(call need,$(FLOW_DIR)/6_final.def $(ECO_FLOW)/6_final.def $(ECO_FLOW)/edits.tsv)
	$(PYTHON_EXE) scripts/eco_record.py --start $(FLOW_DIR)/6_final.def --final $(ECO_FLOW)/6_final.def \
	  --edits $(ECO_FLOW)/edits.tsv $(addprefix --lef ,$(ECO_LEFS)) --report $(ECO_FLOW)/reports/7_wires.rpt \
	  --picture runs/revision1_$(DESIGN_NAME).png

# EARLY SIGN-OFF
# Revision 1 is not placed by the flow, so the landing check holds its constraints on the patched RTL's
# synthesized netlist.
.PHONY: signoff-early-eco1
signoff-early-eco1: $(ECO_SYNTH_NETLIST)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --early $(ECO_SYNTH_NETLIST)

# RELEASE OF REVISION 1
# make release on revision 1's own files: its final layout, the copy's RTL, model, testbench, wrapper and
# descriptions, and its kept sign-off report, with the views in $(ECO_DIR)/handoff. The slots are those of
# revision 0, since no cell moved. FLOW_DIR and the trial's folders are given again because the makefiles
# export revision 0's to every sub-make. The final files are taken as up to date, since eco1/flow holds no
# routed database for the stage rules to remake them from; make eco1 builds them.
ECO_FINAL = $(addprefix $(ECO_FLOW)/6_final.,odb def v sdc spef gds)
ECO_RELEASE = $(ECO_CHECKS) FAULT_GRADED=yes FLOW_DIR=$(ECO_FLOW) HANDOFF_WRAPPER_SOURCE=$(ECO_SRC)/phy PHY_COPY_RTL_DIR=$(ECO_SRC)/rtl \
  $(if $(HANDOFF_RENAMED),SIGNOFF_DELIVERED_DESIGN=$(ECO_VIEWS_DESIGN)) PHY_VIEWS=$(ECO_DIR)/handoff \
  PHY_DIR=$(ECO_DIR)/phy PHY_FULL_POWER=$(ECO_DIR)/checks/idle_power/full.rpt.json $(addprefix -o ,$(ECO_FINAL))
ECO_LEF = $(ECO_DIR)/handoff/$(HANDOFF_NAME).lef

.PHONY: release-eco1 check-eco1-lef check-eco1-lef-case
# Revision 0's LEF, which revision 1's is held to, is written first where the build has no views yet.
release-eco1: eco1-src
	@test -f $(HANDOFF_VIEW).lef || $(MAKE) --no-print-directory handoff
	@$(call need,$(ECO_FINAL) $(ECO_FLOW)/edits.tsv $(ECO_SYNTH_NETLIST) $(HANDOFF_VIEW).lef \
	  $(if $(HANDOFF_RENAMED),,$(ECO_DIR)/copy_signoff/report.json))
	$(ECO_RELEASE) release; release=$$?; \
	  $(MAKE) --no-print-directory check-eco1-lef check-eco1-lef-case; lef=$$?; exit $$((release || lef))

# The change moves no pin or obstruction, so the abstract of revision 1 must be revision 0's. The metal-only
# stage writes the supply pins first, so pins are compared by name and not by their order.
check-eco1-lef:
	@$(call need,$(ECO_LEF) $(HANDOFF_VIEW).lef)
	$(PYTHON) scripts/compare_lef.py --lef $(ECO_LEF) --reference $(HANDOFF_VIEW).lef

# Revision 1's abstract with core_clk moved 0.096 um east
check-eco1-lef-case:
	@$(call need,$(ECO_LEF) $(HANDOFF_VIEW).lef)
	@mkdir -p $(ECO_DIR)/checks
	$(PYTHON) tests/cases/eco_lef_pin_moved.py --lef $(ECO_LEF) --out $(ECO_DIR)/checks/eco_lef_pin_moved.lef
	@if $(PYTHON) scripts/compare_lef.py --lef $(ECO_DIR)/checks/eco_lef_pin_moved.lef --reference $(HANDOFF_VIEW).lef \
	     > $(ECO_DIR)/checks/eco_lef_pin_moved.log 2>&1; then \
	  echo "eco_lef_pin_moved: accepted, but core_clk moved"; exit 1; \
	elif ! grep -q "^pin core_clk: " $(ECO_DIR)/checks/eco_lef_pin_moved.log; then \
	  echo "eco_lef_pin_moved: refused, but not for core_clk"; cat $(ECO_DIR)/checks/eco_lef_pin_moved.log; exit 1; \
	else echo "eco_lef_pin_moved: refused: $$(grep -m1 '^pin core_clk: ' $(ECO_DIR)/checks/eco_lef_pin_moved.log)"; fi
