# LAYOUT STAGES
# Each stage is one script that reads the previous database and writes its own.
# A stage reruns when the content of its inputs changes; dates do not count.

FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/dfe.v
FLOW_SDC ?= constraints/dfe_func.sdc
FLOW_SCAN_INSERT ?= flow/scan_insert.tcl
FLOW_SCAN_STITCH ?= flow/scan_stitch.tcl
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
# Each derivative changes a few settings in a file of its own.
FLOW_DERIVATIVE_SETTINGS ?= $(if $(filter dfe6 dfe_c,$(DESIGN_NAME)),flow/settings_$(DESIGN_NAME).tcl)
FLOW_SETTINGS := flow/settings.tcl $(FLOW_DERIVATIVE_SETTINGS)
export FLOW_HOME FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_SCAN_INSERT FLOW_SCAN_STITCH PLATFORM_DIR TOOL_THREADS \
  FLOW_DERIVATIVE_SETTINGS

FLOORPLAN_INPUTS = $(FLOW_SETTINGS) flow/floorplan.tcl $(FLOW_SCAN_INSERT) $(FLOW_NETLIST) $(FLOW_SDC)
PDN_INPUTS = $(FLOW_SETTINGS) flow/pdn.tcl $(FLOW_DIR)/1_floorplan.odb
PLACE_INPUTS = $(FLOW_SETTINGS) flow/place.tcl flow/slices.tcl flow/spares.tcl $(FLOW_SCAN_STITCH) $(FLOW_SDC) \
  $(FLOW_DIR)/2_pdn.odb

# The stamp holds checksums of the inputs and is rewritten only when they differ.
define content_stamp
mkdir -p $(FLOW_DIR)/logs
sha256sum $(2) > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Runs one stage script, keeps its log and its wall time. The lock keeps two
# make calls (placement and the equivalence check, say) off one folder at once.
define run_stage
start=$$(date +%s); \
flock $(FLOW_DIR)/logs/stage.lock $(PNR_RUN) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
  || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/logs/$(1).time
endef

.PHONY: floorplan pdn place flow-picture check-slices check-floorplan-cases FORCE
FORCE:

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/1_floorplan.stamp: FORCE
	@$(call content_stamp,$@,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/2_pdn.stamp: $(FLOW_DIR)/1_floorplan.odb FORCE
	@$(call content_stamp,$@,$(PDN_INPUTS))

$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_pdn.odb FORCE
	@$(call content_stamp,$@,$(PLACE_INPUTS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.stamp
	@$(call run_stage,1_floorplan,floorplan)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.stamp
	@$(call run_stage,2_pdn,pdn)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	@$(call run_stage,3_place,place)
	@cat $(FLOW_DIR)/reports/3_place_summary.rpt

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v $(FLOW_DIR)/slices.tsv: $(FLOW_DIR)/3_place.odb

# CHECKS AND PICTURE
check-slices: $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/slice_check.py --def $(FLOW_DIR)/3_place.def --slots $(FLOW_DIR)/slices.tsv \
	  $(addprefix --settings ,$(FLOW_SETTINGS))

# Every case in tests/cases breaks the rule that its name gives and must be refused for it.
check-floorplan-cases:
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/good_floorplan.def --settings flow/settings.tcl \
	  --netlist tests/cases/floorplan_case.v
	@for case in tests/cases/floorplan_*.def; do \
	  rule=$$(basename $$case .def | cut -d_ -f2); log=$(FLOW_DIR)/logs/$$(basename $$case .def).log; \
	  if $(PYTHON) scripts/check_floorplan.py --def $$case --settings flow/settings.tcl \
	       --netlist tests/cases/floorplan_case.v > $$log 2>&1; then \
	    echo "$$case: accepted, but it breaks the $$rule rule"; exit 1; \
	  elif ! grep -q "^$$rule:" $$log; then \
	    echo "$$case: refused, but not for the $$rule rule"; cat $$log; exit 1; \
	  else echo "$$case: refused: $$(grep -m1 "^$$rule:" $$log)"; fi; \
	done
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/good_floorplan.def --settings flow/settings.tcl \
	     --settings flow/settings_dfe6.tcl --netlist tests/cases/floorplan_case.v --frozen-outline \
	     > $(FLOW_DIR)/logs/floorplan_outline.log 2>&1; then \
	  echo "good_floorplan.def: accepted as the frozen outline of dfe6, but its die is smaller"; exit 1; \
	elif ! grep -q "^outline:" $(FLOW_DIR)/logs/floorplan_outline.log; then \
	  echo "good_floorplan.def: refused, but not for the dfe6 outline"; cat $(FLOW_DIR)/logs/floorplan_outline.log; exit 1; \
	else echo "good_floorplan.def against the dfe6 outline: refused: $$(grep -m1 "^outline:" $(FLOW_DIR)/logs/floorplan_outline.log)"; fi
	$(PYTHON) scripts/slice_check.py --def tests/cases/good_floorplan.def --slots tests/cases/good_slices.tsv \
	  --settings flow/settings.tcl
	@if $(PYTHON) scripts/slice_check.py --def tests/cases/good_floorplan.def --slots tests/cases/slices_moved.tsv \
	     --settings flow/settings.tcl > $(FLOW_DIR)/logs/slices_moved.log 2>&1; then \
	  echo "slices_moved.tsv: accepted, but a register is 3 um from its slot"; exit 1; \
	else echo "slices_moved.tsv: refused: $$(tail -1 $(FLOW_DIR)/logs/slices_moved.log)"; fi

# The slice script must refuse a slot in the ring node patch: a patch 24 um tall over columns centred in
# the band, placed from the grid stage's database in a folder of its own.
SLICES_CASE_DIR = $(FLOW_DIR)/cases/slices_in_patch
.PHONY: check-slices-patch-case
check-slices-patch-case: $(FLOW_DIR)/2_pdn.odb
	@rm -rf $(SLICES_CASE_DIR); mkdir -p $(SLICES_CASE_DIR)
	ln -s $(abspath $(FLOW_DIR)/2_pdn.odb) $(SLICES_CASE_DIR)/2_pdn.odb
	@if FLOW_DIR=$(SLICES_CASE_DIR) FLOW_DERIVATIVE_SETTINGS="$(FLOW_DERIVATIVE_SETTINGS) tests/cases/slices_in_patch.tcl" \
	     $(PNR_RUN) flow/place.tcl > $(SLICES_CASE_DIR)/place.log 2>&1; then \
	  echo "slices_in_patch: placed, but its columns run into the ring node patch"; exit 1; \
	elif ! grep -q "lies in the ring node patch" $(SLICES_CASE_DIR)/place.log; then \
	  echo "slices_in_patch: refused, but not for the patch"; tail -5 $(SLICES_CASE_DIR)/place.log; exit 1; \
	else echo "slices_in_patch: refused: $$(grep -m1 'lies in the ring node patch' $(SLICES_CASE_DIR)/place.log)"; fi

# The derivative's placed layout with the south middle SRAM turned back to face west, away from its tile,
# must be refused for its orientation.
.PHONY: check-floorplan-middle-case
check-floorplan-middle-case: $(FLOW_DIR)/3_place.def
	@mkdir -p $(FLOW_DIR)/logs
	sed -f tests/cases/floorplan_middle_flip.sed $(FLOW_DIR)/3_place.def > $(FLOW_DIR)/logs/floorplan_middle_flip.def
	@! cmp -s $(FLOW_DIR)/3_place.def $(FLOW_DIR)/logs/floorplan_middle_flip.def || { echo "the case changed nothing"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/logs/floorplan_middle_flip.def \
	     $(addprefix --settings ,$(FLOW_SETTINGS)) --netlist $(SYNTH_NETLIST) > $(FLOW_DIR)/logs/floorplan_middle_flip.log 2>&1; then \
	  echo "floorplan_middle_flip: accepted, but the south middle SRAM faces away from its tile"; exit 1; \
	elif ! grep -q "^orientation:.*g_region\[4\]" $(FLOW_DIR)/logs/floorplan_middle_flip.log; then \
	  echo "floorplan_middle_flip: refused, but not for its orientation"; cat $(FLOW_DIR)/logs/floorplan_middle_flip.log; exit 1; \
	else echo "floorplan_middle_flip: refused: $$(grep -m1 '^orientation:' $(FLOW_DIR)/logs/floorplan_middle_flip.log)"; fi

# The floorplan pictures in doc/floorplan.rst are drawn from the placed DEF by this rule, that of the
# six-region derivative as doc/floorplan_dfe6.png and that of the compact one as doc/floorplan_dfe_c.png.
PICTURE_SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(filter dfe6 dfe_c,$(DESIGN_NAME)),_$(DESIGN_NAME))
flow-picture: $(FLOW_DIR)/3_place.def scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) scripts/layout_picture.py --def $(FLOW_DIR)/3_place.def --out doc/floorplan$(PICTURE_SUFFIX).png \
	  $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef > $(BUILD)/pictures/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/floorplan.log; exit 1; }
	@cat $(BUILD)/pictures/floorplan.log

# CLOCK TREE, ROUTING AND FINAL
FLOW_HOOKS ?= tools/flow_hooks.tcl
export FLOW_HOOKS
CTS_INPUTS = $(FLOW_SETTINGS) flow/cts.tcl flow/scan_order.tcl $(FLOW_HOOKS) $(FLOW_SDC) $(FLOW_DIR)/3_place.odb
ROUTE_INPUTS = $(FLOW_SETTINGS) flow/route.tcl $(FLOW_SDC) $(FLOW_DIR)/4_cts.odb
FINAL_INPUTS = $(FLOW_SETTINGS) flow/final.tcl flow/stream.py $(FLOW_SDC) constraints/dfe_shift.sdc \
  $(FLOW_DIR)/5_route.odb
STREAM = $(PYTHON_EXE) flow/stream.py --platform $(PLATFORM_DIR) --black-box fakeram7_128x64
PYTHON_EXE ?= python3

.PHONY: cts route final eco handoff clock-report layout-picture

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(call content_stamp,$@,$(CTS_INPUTS))

$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	@$(call content_stamp,$@,$(ROUTE_INPUTS))

$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_route.odb FORCE
	@$(call content_stamp,$@,$(FINAL_INPUTS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	@$(call run_stage,4_cts,cts)
	@cat $(FLOW_DIR)/reports/4_cts_summary.rpt

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	@$(call run_stage,5_route,route)
	@cat $(FLOW_DIR)/reports/5_route_summary.rpt

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	@$(call run_stage,6_final,final)
	@cat $(FLOW_DIR)/reports/6_final_summary.rpt

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.sdc $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	@start=$$(date +%s); \
	$(STREAM) --def $(FLOW_DIR)/6_final.def --gds $@ > $(FLOW_DIR)/logs/6_stream.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/6_stream.log; exit 1; }; \
	echo "6_stream: $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/logs/6_stream.time

# ECO
# Runs only when asked: it repairs what the routed layout still misses and streams again.
eco:
	@$(call run_stage,7_eco,eco)
	@cat $(FLOW_DIR)/reports/7_eco_summary.rpt
	$(STREAM) --def $(FLOW_DIR)/7_eco.def --gds $(FLOW_DIR)/7_eco.gds > $(FLOW_DIR)/logs/7_stream.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/7_stream.log; exit 1; }

# HAND-OFF VIEWS
# Each Liberty corner is written in a session of its own, and the constraints of both modes in a third.
# The kit has one extraction corner, so both SPEF files are copies of the one extraction.
# The layout's top module is dfe in every configuration, and the views take HANDOFF_NAME as they are
# written: dfe for both grades, dfe6 for the six-region derivative, whose views also carry its DEF.
HANDOFF_NAME ?= $(MACRO)
HANDOFF_RENAMED := $(filter-out dfe,$(HANDOFF_NAME))
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOG_DIR ?= $(FLOW_DIR)/logs
HANDOFF_WRITTEN = $(addprefix $(HANDOFF_NAME),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc \
  _shift.sdc .stil $(if $(HANDOFF_RENAMED),.def))

# $(call scan_description,DATABASE,DEF,STIL,LOG): the chains of a layout and the test protocol in STIL. The
# file names the layout by its design and the checksum of its DEF.
define scan_description
HANDOFF_NAME=$(HANDOFF_NAME) SCAN_DESCRIPTION_DB=$(1) SCAN_DESCRIPTION_OUT=$(3) \
  SCAN_DESCRIPTION_LAYOUT="$(DESIGN_NAME), $(notdir $(2)) sha256 $$(sha256sum $(2) | cut -c1-16)" \
  $(PNR_RUN) flow/scan_description.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }; grep "^scan description" $(4)
endef
handoff: $(FLOW_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	rm -f $(HANDOFF_DIR)/$(HANDOFF_NAME).spef $(HANDOFF_DIR)/$(HANDOFF_NAME).sdc
	for session in slow fast modes; do \
	  HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION=$$session $(PNR_RUN) flow/handoff.tcl \
	    > $(HANDOFF_LOG_DIR)/handoff_$$session.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/handoff_$$session.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/handoff_gds.py --gds $(FLOW_DIR)/6_final.gds --name $(HANDOFF_NAME) \
	  --out $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
	$(call scan_description,$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/6_final.def,$(HANDOFF_DIR)/$(HANDOFF_NAME).stil,$(HANDOFF_LOG_DIR)/handoff_stil.log)
	{ echo "layout $$(date -u -r $(FLOW_DIR)/6_final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC') at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints || echo ', flow or constraints changed since')"; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_WRITTEN); \
	} > $(HANDOFF_DIR)/$(HANDOFF_NAME)_views.txt
	ls -l $(HANDOFF_DIR)

# CLOCK REPORT
# Skew and insertion delay of each clock at each corner, from the routed layout.
CLOCK_REPORT_DB ?= $(FLOW_DIR)/6_final.odb
clock-report: $(CLOCK_REPORT_DB)
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) $(PNR_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_report.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/clock_report.log; exit 1; }
	cat $(FLOW_DIR)/reports/clock_report.rpt

# LAYOUT PICTURE
# The picture of the routed block in README.md and doc/floorplan.rst is drawn by this rule, that of
# the 1.2 GHz grade as doc/layout_1200.png and that of the derivative as doc/layout_dfe6.png.
LAYOUT_PICTURE ?= doc/layout$(PICTURE_SUFFIX).png
layout-picture: $(FLOW_DIR)/6_final.def scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) scripts/layout_picture.py --def $(FLOW_DIR)/6_final.def --out $(LAYOUT_PICTURE) \
	  $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef > $(BUILD)/pictures/layout.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/layout.log; exit 1; }
	@cat $(BUILD)/pictures/layout.log
