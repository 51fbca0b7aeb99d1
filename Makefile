# Plasencia-DFE build. Each result is rebuilt from committed files; see README.md.

SHELL := /bin/bash
.DEFAULT_GOAL := place
PYTHON ?= python3
SIGNOFF ?= signoff
# Cores for a sign-off run, so that both grades can run side by side; empty lets the command choose.
SIGNOFF_JOBS ?=
# More arguments of the whole sign-off run, such as --release for a release build.
SIGNOFF_ARGS ?=

# CONFIGURATIONS
# One RTL in three configurations, each with its own design description, sign-off configuration and build
# folder. MACRO is dfe (four regions) or dfe6 (the six-region derivative, whose design description defines
# the region count). GRADE is empty for 1.0625 GHz and 1200 for the 1.2 GHz grade of dfe. The core period of
# the design description reaches every stage and the constraints as CORE_PERIOD_PS.
MACRO ?= dfe
GRADE ?=

# The compact derivative dfe_c carries revision 1's function: every stage reads the design description of
# the patched copy that revision 1 of dfe makes (eco/eco.mk), the one that signoff/dfe_eco1.toml names. The
# copy exists only after that rule has run, so it is made here, before anything reads the description, by
# a make of its own with none of this call's arguments.
DFE_C_DESIGN := build/eco1/design.json
ifeq ($(MACRO),dfe_c)
DFE_C_COPY := $(shell mkdir -p build && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL flock build/.eco1_src.lock \
  $(MAKE) --no-print-directory -s eco1-src MACRO=dfe GRADE= >&2 && test -f $(DFE_C_DESIGN) && echo made)
ifneq ($(DFE_C_COPY),made)
$(error the patched copy's design description $(DFE_C_DESIGN) could not be made)
endif
endif
ifeq ($(MACRO),dfe)
DESIGN_NAME := dfe$(if $(GRADE),_$(GRADE))
DESIGN_JSON := $(if $(GRADE),design_$(GRADE).json,design.json)
else ifeq ($(MACRO):$(GRADE),dfe6:)
DESIGN_NAME := dfe6
DESIGN_JSON := design_dfe6.json
else ifeq ($(MACRO):$(GRADE),dfe_c:)
DESIGN_NAME := dfe_c
DESIGN_JSON := $(DFE_C_DESIGN)
else
$(error no configuration MACRO=$(MACRO) GRADE=$(GRADE): the configurations are dfe, dfe with GRADE=1200, dfe6 and dfe_c)
endif
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
# dfe_c's own checks and hand-off take the patched copy's testbench, RTL and wrapper description.
ifeq ($(DESIGN_NAME),dfe_c)
BENCH_TB_DIR := build/eco1/src/tb
PHY_COPY_RTL_DIR := build/eco1/src/rtl
SIGNOFF_DELIVERED_DESIGN := build/eco1/design_dfe_c_views.json
HANDOFF_WRAPPER_SOURCE := build/eco1/src/phy
FAULT_GRADED := yes
endif
BUILD := build$(if $(filter-out dfe,$(DESIGN_NAME)),/$(DESIGN_NAME))
CORE_PERIOD_PS := $(shell $(PYTHON) -c 'import json; print(round(1000 * json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"]))')
ifeq ($(CORE_PERIOD_PS),)
$(error no core period in $(DESIGN_JSON))
endif
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')
export CORE_PERIOD_PS

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# Macros of the design description as NAME=VALUE, for every tool that reads the RTL
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; print(" ".join(f"{k}={v}" for k, v in d.items()))')
export RTL_DEFINES

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/patterns.mk
-include scripts/stil_patterns.mk
-include scripts/fault_grade.mk
-include scripts/congestion.mk
-include scripts/timing_record.mk
-include tests/unit/loop_sweep.mk
-include tests/lockstep/lockstep.mk
-include phy/phy.mk
-include eco/eco.mk

# The floorplan's content stamp reads the netlist, so synthesis runs first.
$(FLOW_DIR)/1_floorplan.stamp: $(SYNTH_NETLIST)

# RTL LINT

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module dfe $(addprefix -D,$(RTL_DEFINES)) $(RTL) models/fakeram7_128x64.sv tb/dfe_kit_cells.sv

# SIGN-OFF

.PHONY: signoff-bench signoff-early signoff check-floorplan ci
signoff-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.def

check-floorplan: $(BUILD)/flow/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/flow/3_place.def $(addprefix --settings ,$(FLOW_SETTINGS)) \
	  --netlist $(SYNTH_NETLIST) --frozen-outline

# The whole sign-off, then the own checks that it does not make; both run whatever the first gives. Then
# the same for revision 1, the metal-only change made on revision 0's final layout (eco/eco.mk). dfe_c has
# revision 1 in its RTL and no metal-only stage.
SIGNOFF_REVISION1 := $(if $(filter dfe_c,$(DESIGN_NAME)),,signoff-eco1)
signoff: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)); verdict=$$?; $(MAKE) signoff-keep; \
	  $(MAKE) -k checks; checks=$$?; \
	  $(if $(SIGNOFF_REVISION1),$(MAKE) $(SIGNOFF_REVISION1),true); revision1=$$?; exit $$((verdict || checks || revision1))

# The run's report is kept apart, since any later --only run of the macro empties its sign-off folder.
# The trial top's checks read the copy's drc and lvs from it.
SIGNOFF_KEPT_DIR = $(BUILD)/copy_signoff
.PHONY: signoff-keep
signoff-keep:
	@$(call need,build/signoff/$(DESIGN_NAME)/report.json)
	mkdir -p $(SIGNOFF_KEPT_DIR)
	cp build/signoff/$(DESIGN_NAME)/report.json $(SIGNOFF_KEPT_DIR)/

# The landing check: lock, bench, coverage and mutants, the short runs of revision 1's bench, the flow
# through placement, equivalence, early sign-off, the floorplan rules and their bad cases, the slices, the
# pattern test and pattern file of the placed netlist, and a short fault grade of it with its cases;
# then the placement and early sign-off of the 1.2 GHz grade, and those of the six-region derivative with
# its floorplan rules; then the early sign-off of each revision 1 level on its patched RTL's synthesized
# netlist; then dfe_c placed, judged early, proved equal to the patched RTL and to the patched copy's
# synthesized netlist, held to its floorplan rules, and its two cases.
ci: signoff-bench eco1-bench place equiv signoff-early check-floorplan check-floorplan-cases check-slices check-patterns-placed \
  fault-grade-placed
	$(MAKE) place signoff-early GRADE=1200
	$(MAKE) place signoff-early check-floorplan check-floorplan-middle-case check-slices MACRO=dfe6
	$(MAKE) signoff-early-eco1
	$(MAKE) signoff-early-eco1 GRADE=1200
	$(MAKE) signoff-early-eco1 MACRO=dfe6
	$(MAKE) place signoff-early equiv check-compact-equiv check-floorplan check-slices check-slices-patch-case \
	  check-compact-revision0-case MACRO=dfe_c

# HAND-OFF PACKAGE
# The views of the flow's handoff rule, named HANDOFF_NAME, with the slice script and its slots, the idle and
# full-load power report and a derivative's RTL wrapper, each view then read back by scripts/handoff.mk, and
# the pattern test of the delivered netlist against the RTL by the scan description. A level that ships
# now (FAULT_GRADED) has its patterns graded by fault simulation on the delivered netlist, and every level
# gets the pattern file, read back and applied to the netlist, its digest held to the graded prefix's
# where there is one. Then the four-copy
# trial top from those views, and sign-off's layout and deck checks on it; a renamed macro first gets its
# own drc and lvs on the delivered GDS, which the top's checks read.
.PHONY: release
release: handoff check-idle-power check-spares
	cp flow/slices.tcl $(CHECK_SLOTS) $(HANDOFF_DIR)/
	cp $(POWER_DIR)/full.rpt.json $(HANDOFF_VIEW)_power_full.json
	cp $(POWER_DIR)/idle.rpt.json $(HANDOFF_VIEW)_power_idle.json
	cp $(CHECKS_DIR)/spares.txt $(HANDOFF_VIEW)_spares.txt
	$(if $(HANDOFF_WRAPPER),cp $(HANDOFF_WRAPPER) $(HANDOFF_DIR)/)
	$(MAKE) --no-print-directory handoff-power check-handoff
	$(MAKE) --no-print-directory check-patterns check-patterns-case
	$(if $(FAULT_GRADED),$(MAKE) --no-print-directory fault-grade)
	$(MAKE) --no-print-directory handoff-patterns check-handoff-patterns check-handoff-patterns-case \
	  $(if $(FAULT_GRADED),PATTERN_DIGESTS=$(FAULT_DIR)/patterns/digests.tsv)
	$(if $(HANDOFF_RENAMED),$(MAKE) --no-print-directory signoff-delivered)
	$(MAKE) --no-print-directory phy-trial phy-signoff
	ls -l $(HANDOFF_DIR)

# COMPACT DERIVATIVE
# The description of dfe_c's views, whose top is its wrapper, with the files of the patched copy.
build/eco1/design_dfe_c_views.json: $(DFE_C_DESIGN)
	$(PYTHON) scripts/eco_design.py --views --design build/eco1/src/design_dfe_c_views.json --copy build/eco1/src --out $@

ifeq ($(DESIGN_NAME),dfe_c)
signoff-delivered phy-signoff: build/eco1/design_dfe_c_views.json
endif

# EQUIVALENCE WITH THE PATCHED COPY
# dfe_c's placed layout is held by sign-off's equivalence check to the patched copy's synthesized netlist,
# the one that signoff/dfe_eco1.toml names, so that a dfe_c built from any other RTL is refused at landing.
# The case is such a build: revision 0's placed layout held to the same netlist must fail, with the clip
# registers unpartnered.
COMPACT_COPY_NETLIST := build/eco1/synth/dfe.v
COMPACT_CASE_DIR = $(BUILD)/cases
COMPACT_EQUIV = $(SIGNOFF) run $(SIGNOFF_CONFIG) --only equiv -D netlist=$(COMPACT_COPY_NETLIST) -v
.PHONY: compact-copy-netlist check-compact-equiv check-compact-revision0-case
compact-copy-netlist:
	$(MAKE) --no-print-directory eco1-synth MACRO=dfe GRADE=

check-compact-equiv: $(FLOW_DIR)/3_place.def compact-copy-netlist
	@$(if $(filter dfe_c,$(DESIGN_NAME)),,echo "only MACRO=dfe_c is built from the patched copy"; exit 1)
	$(COMPACT_EQUIV) --out $(COMPACT_CASE_DIR)/equiv_copy -D layout=$(FLOW_DIR)/3_place

check-compact-revision0-case: compact-copy-netlist
	@$(if $(filter dfe_c,$(DESIGN_NAME)),,echo "only MACRO=dfe_c is built from the patched copy"; exit 1)
	@$(call need,build/flow/3_place.def)
	@mkdir -p $(COMPACT_CASE_DIR)
	@if $(COMPACT_EQUIV) --out $(COMPACT_CASE_DIR)/equiv_revision0 -D layout=build/flow/3_place \
	     > $(COMPACT_CASE_DIR)/equiv_revision0.log 2>&1; then \
	  echo "compact_revision0: revision 0's layout passed as the patched copy"; exit 1; \
	elif ! grep -q "clip_q" $(COMPACT_CASE_DIR)/equiv_revision0.log; then \
	  echo "compact_revision0: refused, but not for the clip registers"; tail -5 $(COMPACT_CASE_DIR)/equiv_revision0.log; exit 1; \
	else echo "compact_revision0: refused: $$(grep -m1 'fail registers' $(COMPACT_CASE_DIR)/equiv_revision0.log)"; fi
