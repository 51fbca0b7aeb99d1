# PHY TRIAL
# Four copies of the macro in a trial PHY top, built from the hand-off views
# alone: abstract, timing views and power report.

PHY_VIEWS ?= $(BUILD)/handoff
PHY_DIR ?= $(BUILD)/phy
# The macro takes its name from its abstract, the one LEF of the views.
PHY_LEF = $(wildcard $(PHY_VIEWS)/*.lef)
PHY_MACRO = $(if $(PHY_LEF),$(shell sed -n 's/^MACRO \([^ ]*\) *$$/\1/p' $(PHY_LEF)))
PHY_FULL_POWER ?= $(firstword $(wildcard $(BUILD)/checks/idle_power/full.rpt.json) $(PHY_VIEWS)/$(PHY_MACRO)_power_full.json)
export PHY_VIEWS PHY_DIR PHY_FULL_POWER

PHY_SESSIONS = func_slow func_fast shift_slow shift_fast

comma := ,

# Runs one script of phy/ in the router with its log and wall time.
define phy_run
start=$$(date +%s); \
$(PNR_RUN) phy/$(2).tcl > $(PHY_DIR)/logs/$(1).log 2>&1 || { tail -40 $(PHY_DIR)/logs/$(1).log; exit 1; }; \
echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(PHY_DIR)/logs/$(1).time
endef

# The copy's design description: for a renamed macro, the one whose top is its wrapper.
PHY_COPY_DESIGN = $(if $(HANDOFF_RENAMED),$(SIGNOFF_DELIVERED_DESIGN),$(DESIGN_JSON))

.PHONY: phy-trial phy-netlist phy-floorplan phy-route phy-stream phy-timing phy-ir phy-picture phy-trial-cases

phy-trial:
	@rm -rf $(PHY_DIR)/reports $(PHY_DIR)/logs
	@mkdir -p $(PHY_DIR)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory phy-netlist phy-floorplan phy-route phy-stream phy-timing phy-ir || exit 1; \
	echo "phy-trial: $$(( $$(date +%s) - start )) s" | tee $(PHY_DIR)/logs/phy_trial.time
	@{ echo "macro $(PHY_MACRO), views $$(realpath $(PHY_VIEWS)), power $(PHY_FULL_POWER), commit $$(git rev-parse --short HEAD)"; \
	  cat $(PHY_DIR)/reports/1_floorplan_summary.rpt $(PHY_DIR)/reports/2_route_summary.rpt; \
	  for session in $(PHY_SESSIONS); do cat $(PHY_DIR)/reports/3_timing_$$session.rpt; done; \
	  cat $(PHY_DIR)/reports/4_ir_summary.rpt; } > $(PHY_DIR)/reports/phy_summary.rpt
	@cat $(PHY_DIR)/reports/phy_summary.rpt

phy-netlist:
	@mkdir -p $(PHY_DIR)/logs
	$(PYTHON) phy/netlist.py --lef "$(PHY_LEF)" --out $(PHY_DIR)/phy_trial.v \
	  --design $(PHY_COPY_DESIGN) --design-out $(PHY_DIR)/phy_trial.json

phy-floorplan:
	@mkdir -p $(PHY_DIR)/logs
	@$(call phy_run,1_floorplan,floorplan)
	@cat $(PHY_DIR)/reports/1_floorplan_summary.rpt

phy-route:
	@mkdir -p $(PHY_DIR)/logs
	@$(call phy_run,2_route,route)
	@cat $(PHY_DIR)/reports/2_route_summary.rpt

# The routed top with its fill, the kit's cells and the delivered GDS of the copy.
phy-stream:
	@mkdir -p $(PHY_DIR)/logs
	@start=$$(date +%s); \
	$(PYTHON_EXE) phy/stream.py --def $(PHY_DIR)/2_route.def --platform $(PLATFORM_DIR) --copy-lef $(PHY_LEF) \
	  --copy-gds $(PHY_VIEWS)/$(PHY_MACRO).gds --gds $(PHY_DIR)/phy_trial.gds > $(PHY_DIR)/logs/2_stream.log 2>&1 \
	  || { tail -20 $(PHY_DIR)/logs/2_stream.log; exit 1; }; \
	grep -v "^Warning" $(PHY_DIR)/logs/2_stream.log; \
	echo "2_stream: $$(( $$(date +%s) - start )) s" | tee $(PHY_DIR)/logs/2_stream.time

# One corner a session: the slow views for setup, the fast ones for hold.
phy-timing:
	@mkdir -p $(PHY_DIR)/logs
	@for session in $(PHY_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  start=$$(date +%s); \
	  PHY_MODE=$$mode PHY_CORNER=$$corner $(PNR_RUN) phy/timing.tcl > $(PHY_DIR)/logs/3_timing_$$session.log 2>&1 \
	    || { tail -40 $(PHY_DIR)/logs/3_timing_$$session.log; exit 1; }; \
	  echo "3_timing_$$session: $$(( $$(date +%s) - start )) s" | tee $(PHY_DIR)/logs/3_timing_$$session.time; \
	done

phy-ir:
	@mkdir -p $(PHY_DIR)/logs
	@$(call phy_run,4_ir,ir)
	@cat $(PHY_DIR)/reports/4_ir_summary.rpt

# The picture in runs/phy_trial.png is drawn from the routed DEF by this rule.
phy-picture: $(PHY_DIR)/2_route.def
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PHY_PICTURE=runs/phy_trial.png openroad -no_init -no_splash -exit \
	  phy/picture.tcl > $(BUILD)/pictures/phy_trial.log 2>&1 || { tail -20 $(BUILD)/pictures/phy_trial.log; exit 1; }
	@grep -h "picture:" $(BUILD)/pictures/phy_trial.log

# The picture in runs/phy_trial_gds.png is drawn from the streamed GDS by this rule.
.PHONY: phy-gds-picture
phy-gds-picture:
	@$(call need,$(PHY_DIR)/phy_trial.gds)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) phy/gds_picture.py --gds $(PHY_DIR)/phy_trial.gds --platform $(PLATFORM_DIR) \
	  --out runs/phy_trial$(PICTURE_SUFFIX)_gds.png

# SIGN-OFF'S LAYOUT AND DECK CHECKS
# The top has no bench, its timing is the trial's by hop from the copies' Liberty and its drop rests on
# the bumps, so sign-off runs its layout and deck checks alone and the verdict is PARTIAL. The copy's own
# drc and lvs are those of an earlier run on the same GDS: the macro's make signoff, kept by
# signoff-keep, or make signoff-delivered for a renamed macro.
PHY_CHECKS = placement,macros,grid,routing,antenna,drc,lvs
PHY_SIGNOFF_DIR = $(PHY_DIR)/signoff
PHY_COPY_REPORT = $(if $(HANDOFF_RENAMED),$(SIGNOFF_DELIVERED_DIR),$(SIGNOFF_KEPT_DIR))/report.json
# The copy's model is the RTL of rtl/, the trial configuration's own default, unless a revision names
# its patched copy.
PHY_COPY_RTL_DIR ?= rtl
PHY_COPY_RTL_VAR = $(if $(filter-out rtl,$(PHY_COPY_RTL_DIR)), -D rtl_dir=$(PHY_COPY_RTL_DIR))
PHY_COPY_TOP_FILE = $(if $(HANDOFF_RENAMED),$(HANDOFF_WRAPPER_SOURCE)/$(HANDOFF_NAME).sv,$(PHY_COPY_RTL_DIR)/dfe.sv)

# On ASAP7 sign-off's lvs passes the copy with no earlier run and with the report of another GDS, so this
# check stands in: the report must name the copy's GDS by its hash, with drc and lvs passed.
CHECK_COPY_REPORT = $(PYTHON) scripts/check_copy_report.py --gds $(PHY_VIEWS)/$(PHY_MACRO).gds --report

.PHONY: phy-signoff check-copy-report
check-copy-report:
	@$(call need,$(PHY_COPY_REPORT) $(PHY_VIEWS)/$(PHY_MACRO).gds)
	@$(CHECK_COPY_REPORT) $(PHY_COPY_REPORT)

phy-signoff: check-copy-report
	@$(call need,$(PHY_DIR)/phy_trial.json $(PHY_DIR)/2_route.def $(PHY_DIR)/phy_trial.gds $(PHY_COPY_REPORT))
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/phy_trial.toml --only $(PHY_CHECKS) --out $(PHY_SIGNOFF_DIR) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  -D view=$(PHY_MACRO) -D views=$(PHY_VIEWS) -D phy_dir=$(PHY_DIR) -D core_period_ps=$(CORE_PERIOD_PS) \
	  -D copy_top_file=$(PHY_COPY_TOP_FILE) -D copy_report=$(PHY_COPY_REPORT)$(PHY_COPY_RTL_VAR) -v > $(PHY_DIR)/phy_signoff.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|N/A) |SIGNOFF" $(PHY_DIR)/phy_signoff.log; \
	echo "phy-signoff: $$(( $$(date +%s) - start )) s" | tee $(PHY_DIR)/phy_signoff.time; exit $$status

# BAD CASES
# Each case must be refused, and for the reason that follows its name. The
# timing, bump and stream cases reuse the routed layout of the last phy-trial. The
# copies stand 18.6 strap pitches apart, so the stub at x = 16 um misses the
# M9 VDD straps over some of them.
PHY_CASES_DIR = $(PHY_DIR)/cases
PHY_CASE = $(MAKE) --no-print-directory -s PHY_DIR=$(PHY_CASES_DIR)/$(1) PHY_VIEWS=$(PHY_CASES_DIR)/$(1)/views $(2)

# $(call phy_refused,CASE,TARGETS,MESSAGE,ENVIRONMENT): passes only if the targets fail with MESSAGE in the log
define phy_refused
if $(4) $(call PHY_CASE,$(1),$(2)) > $(PHY_CASES_DIR)/$(1).log 2>&1; then \
  echo "$(1): accepted, but it must be refused"; exit 1; \
elif ! grep -q "$(3)" $(PHY_CASES_DIR)/$(1).log; then \
  echo "$(1): refused, but not for: $(3)"; tail -20 $(PHY_CASES_DIR)/$(1).log; exit 1; \
else echo "$(1): refused: $$(grep -m1 "$(3)" $(PHY_CASES_DIR)/$(1).log)"; fi
endef

define phy_case_views
rm -rf $(PHY_CASES_DIR)/$(1); mkdir -p $(PHY_CASES_DIR)/$(1)/views; \
ln -s $$(realpath $(PHY_VIEWS))/$(PHY_MACRO)_slow.lib $$(realpath $(PHY_VIEWS))/$(PHY_MACRO)_fast.lib $(PHY_CASES_DIR)/$(1)/views/
endef

phy-trial-cases: $(PHY_DIR)/2_route.odb $(PHY_DIR)/2_route.def
	@mkdir -p $(PHY_CASES_DIR)
	@$(call phy_case_views,m9_pins); \
	sed 's/^\(MACRO\|END\|  FOREIGN\) dfe\b/\1 $(PHY_MACRO)/' tests/cases/phy_copy_m9_pins.lef \
	  > $(PHY_CASES_DIR)/m9_pins/views/$(PHY_MACRO).lef; \
	$(call phy_refused,m9_pins,phy-netlist phy-floorplan,PDN-0233)
	@$(call phy_case_views,stub); \
	$(PYTHON) tests/cases/phy_case_lef.py stub $(PHY_LEF) $(PHY_CASES_DIR)/stub/views/$(PHY_MACRO).lef 16.0; \
	$(call phy_refused,stub,phy-netlist phy-floorplan,VDD strap at y = .* has no via from M9)
	@$(call phy_case_views,mirrored); \
	$(PYTHON) tests/cases/phy_case_lef.py mirrored $(PHY_LEF) $(PHY_CASES_DIR)/mirrored/views/$(PHY_MACRO).lef; \
	$(call phy_refused,mirrored,phy-netlist phy-floorplan,illegal placement of copy 0: eq_valid on the east edge)
	@$(call phy_case_views,eq_late); cp $(PHY_LEF) $(PHY_CASES_DIR)/eq_late/views/; \
	cp $(PHY_DIR)/2_route.odb $(PHY_DIR)/2_route.spef $(PHY_CASES_DIR)/eq_late/; \
	$(call phy_refused,eq_late,phy-timing PHY_SESSIONS=func_slow,eq$(comma) port 0: max slack,PHY_SDC=tests/cases/phy_eq_late.sdc)
	@$(call phy_case_views,sparse_bumps); cp $(PHY_LEF) $(PHY_CASES_DIR)/sparse_bumps/views/; \
	cp $(PHY_DIR)/2_route.odb $(PHY_DIR)/2_route.spef $(PHY_CASES_DIR)/sparse_bumps/; \
	$(call phy_refused,sparse_bumps,phy-ir,over the top's share,PHY_BUMP_PITCH=100)

	@for fault in renamed via; do \
	  $(call phy_case_views,stream_$$fault); cp $(PHY_LEF) $(PHY_CASES_DIR)/stream_$$fault/views/; \
	  cp $(PHY_DIR)/2_route.def $(PHY_CASES_DIR)/stream_$$fault/; \
	  $(PYTHON_EXE) tests/cases/phy_case_gds.py $$fault $(PHY_VIEWS)/$(PHY_MACRO).gds \
	    $(PHY_CASES_DIR)/stream_$$fault/views/$(PHY_MACRO).gds || exit 1; \
	done
	@$(call phy_refused,stream_renamed,phy-stream,the top has no empty cell $(PHY_MACRO))
	@$(call phy_refused,stream_via,phy-stream,cells of the copy differ from the top's of the same name: VIA_VIA12)
	@for fault in other_gds lvs_failed; do \
	  $(PYTHON) tests/cases/phy_case_report.py $$fault $(PHY_COPY_REPORT) $(PHY_CASES_DIR)/report_$$fault.json || exit 1; \
	done
	@if $(CHECK_COPY_REPORT) $(PHY_CASES_DIR)/report_other_gds.json > $(PHY_CASES_DIR)/report_other_gds.log 2>&1; then \
	  echo "report_other_gds: accepted, but it must be refused"; exit 1; fi; \
	grep -q "names no input equal to" $(PHY_CASES_DIR)/report_other_gds.log || { cat $(PHY_CASES_DIR)/report_other_gds.log; exit 1; }; \
	echo "report_other_gds: refused: $$(cat $(PHY_CASES_DIR)/report_other_gds.log)"
	@if $(CHECK_COPY_REPORT) $(PHY_CASES_DIR)/report_lvs_failed.json > $(PHY_CASES_DIR)/report_lvs_failed.log 2>&1; then \
	  echo "report_lvs_failed: accepted, but it must be refused"; exit 1; fi; \
	grep -q "lvs did not pass" $(PHY_CASES_DIR)/report_lvs_failed.log || { cat $(PHY_CASES_DIR)/report_lvs_failed.log; exit 1; }; \
	echo "report_lvs_failed: refused: $$(cat $(PHY_CASES_DIR)/report_lvs_failed.log)"

$(PHY_DIR)/2_route.odb $(PHY_DIR)/2_route.def:
	@echo "$@ is missing: run make phy-trial first"; exit 1
