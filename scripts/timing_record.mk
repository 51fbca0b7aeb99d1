# TIMING RECORD
# Worst paths, root clock gate enables, port paths and scan chain ends of a routed layout. Each corner and
# mode is timed in a router session of its own. The layout is read, never rebuilt, so a missing database
# or SPEF stops the record instead of starting a layout run.

TIMING_DB ?= $(BUILD)/flow/6_final.odb
TIMING_SPEF ?= $(BUILD)/flow/6_final.spef
TIMING_DIR ?= $(BUILD)/timing_record
TIMING_THREADS ?= 2
TIMING_SESSIONS := func_ss func_ff shift_ss shift_ff
TIMING_STAMPS = $(BUILD)/synth/synth.stamp $(addprefix $(BUILD)/flow/,1_floorplan.stamp 2_pdn.stamp 3_place.stamp \
  4_cts.stamp 5_route.stamp 6_final.stamp)

# $(call timing_session,SESSION,DATABASE,SPEF,DIR): one session, with its log in DIR/logs
define timing_session
mode=$$(echo $(1) | cut -d_ -f1); corner=$$(echo $(1) | cut -d_ -f2); \
TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DB=$(2) TIMING_SPEF=$(3) TIMING_RECORD_DIR=$(4) \
  TOOL_THREADS=$(TIMING_THREADS) $(PNR_RUN) scripts/timing_record.tcl > $(4)/logs/$(1).log 2>&1
endef

# The commit whose files the stamps of the synthesis and layout stages hold: the last commit that changed
# one of those files, if every checksum matches it. The intermediate results must match the stamps too.
define timing_provenance
pairs=$$(cat $(TIMING_STAMPS) | sort -u); \
stale=$$(echo "$$pairs" | grep ' build/' | sha256sum -c 2>/dev/null | grep -v ': OK$$' | cut -d: -f1 | xargs); \
files=$$(echo "$$pairs" | grep -v ' build/' | awk '{print $$2}' | sort -u); \
changed=$$(echo "$$pairs" | grep -v ' build/' | while read sum file; do \
  [ "$$(git show HEAD:$$file 2>/dev/null | sha256sum | cut -d' ' -f1)" = "$$sum" ] || echo $$file; done | sort -u | xargs); \
if [ -n "$$stale" ]; then echo "Stage results out of step with the stamps: $$stale."; \
elif [ -n "$$changed" ]; then echo "The stamps differ from commit $$(git rev-parse --short HEAD) in $$changed."; \
else echo "Layout of commit $$(git log -1 --format=%h HEAD -- $$files): the stamps of every synthesis and layout stage \
hold its files (checked at $$(git rev-parse --short HEAD))."; fi
endef

.PHONY: timing-record timing-record-case
timing-record timing-record-case: TOOL_THREADS = $(TIMING_THREADS)

timing-record:
	@mkdir -p $(TIMING_DIR)/logs
	@rm -f $(TIMING_DIR)/*.rpt $(TIMING_DIR)/*.rst
	@for session in $(TIMING_SESSIONS); do \
	  $(call timing_session,$$session,$(TIMING_DB),$(TIMING_SPEF),$(TIMING_DIR)) \
	    || { echo "timing record: session $$session failed"; tail -5 $(TIMING_DIR)/logs/$$session.log; exit 1; }; \
	  grep -h "^worst" $(TIMING_DIR)/logs/$$session.log; \
	done
	@{ echo "Layout $(TIMING_DB), written $$(date -u -r $(TIMING_DB) '+%Y-%m-%d %H:%M UTC'), with $(TIMING_SPEF)."; \
	  if [ "$(TIMING_DB)" = "$(BUILD)/flow/6_final.odb" ]; then $(timing_provenance); fi; echo; } > $(TIMING_DIR)/header.txt
	@cat $(TIMING_DIR)/header.txt $(addprefix $(TIMING_DIR)/,$(addsuffix .rpt,$(TIMING_SESSIONS))) \
	  > $(TIMING_DIR)/timing_record.rpt
	@cat $(TIMING_DIR)/header.txt $(addprefix $(TIMING_DIR)/,$(addsuffix .rst,$(TIMING_SESSIONS))) \
	  > $(TIMING_DIR)/excerpt.rst
	@echo "full report $(TIMING_DIR)/timing_record.rpt, excerpt $(TIMING_DIR)/excerpt.rst"
	@cat $(TIMING_DIR)/header.txt

# $(call timing_refusal,NAME,DATABASE,SPEF,WORD): the session must fail and say WORD
define timing_refusal
	@if $(call timing_session,func_ss,$(2),$(3),$(TIMING_DIR)/case); then \
	  echo "$(1): passed, but the case must fail"; exit 1; \
	elif ! grep -q "$(4)" $(TIMING_DIR)/case/logs/func_ss.log; then \
	  echo "$(1): failed without '$(4)'"; tail -5 $(TIMING_DIR)/case/logs/func_ss.log; exit 1; \
	else echo "$(1): refused as expected: $$(grep -m1 "$(4)" $(TIMING_DIR)/case/logs/func_ss.log)"; fi
endef

# $(call timing_shift_refusal,NAME,ENVIRONMENT,WORD): the shift session at SS, with the environment
# settings ENVIRONMENT, must fail and say WORD
define timing_shift_refusal
	@if (export $(2); $(call timing_session,shift_ss,$(TIMING_DB),$(TIMING_SPEF),$(TIMING_DIR)/case)); then \
	  echo "$(1): passed, but the case must fail"; exit 1; \
	elif ! grep -q "$(3)" $(TIMING_DIR)/case/logs/shift_ss.log; then \
	  echo "$(1): failed without '$(3)'"; tail -5 $(TIMING_DIR)/case/logs/shift_ss.log; exit 1; \
	else echo "$(1): refused as expected: $$(grep -m1 "$(3)" $(TIMING_DIR)/case/logs/shift_ss.log)"; fi
endef

# The extracted parasitics of one port net against the routed layout, a database that does not exist, a
# settling time of scan_en of 0.1 ns, and one scan flop's SE held constant so that scan_en does not reach it
timing-record-case:
	@mkdir -p $(TIMING_DIR)/case/logs
	$(call timing_refusal,one net,$(TIMING_DB),tests/cases/timing_record_one_net.spef,have no parasitics)
	$(call timing_refusal,no database,$(TIMING_DIR)/case/absent.odb,$(TIMING_SPEF),missing file)
	$(call timing_shift_refusal,scan_en settling,TIMING_SCAN_EN_SETTLE_PS=100,over the settling time)
	$(call timing_shift_refusal,scan_en cut,FLOW_SHIFT_SDC=tests/cases/timing_record_scan_en_cut.sdc,not reached from scan_en)

# SETUP BY CLASS ON A PLACED DATABASE
# Negative setup slack at the slow corner by class, with the worst path of each class in full. The flow keeps
# the placement before timing repair as 3_place_unrepaired.odb, which shows what the netlist itself gives.
SLACK_DB ?= $(BUILD)/flow/3_place_unrepaired.odb
.PHONY: slack-classes
slack-classes:
	@$(call need,$(SLACK_DB))
	SLACK_DB=$(SLACK_DB) SLACK_REPORT=$(basename $(SLACK_DB))_classes.rpt $(PNR_RUN) scripts/slack_classes.tcl \
	  > $(basename $(SLACK_DB))_classes.log 2>&1 || { tail -20 $(basename $(SLACK_DB))_classes.log; exit 1; }
	sed -n '1,/^negative/p' $(basename $(SLACK_DB))_classes.rpt

# LONG BROADCASTS
# Register-to-register distances of the region sums and of the decision broadcast in the routed layout,
# for doc/floorplan.rst.
.PHONY: wire-distances
wire-distances:
	@$(call need,$(FLOW_DIR)/6_final.def)
	$(PYTHON) scripts/wire_distances.py --def $(FLOW_DIR)/6_final.def

# TIMING EXCEPTIONS
# The endpoints that each exception of the func and shift constraints covers in a routed layout, by register
# group. A database or a DEF is read; each mode has a session of its own, and a third writes the table.
EXCEPTION_DB ?= $(BUILD)/flow/6_final.odb
EXCEPTION_DIR ?= $(BUILD)/exception_table
EXCEPTION_THREADS ?= 4

# $(call exception_session,MODE,DATABASE,DIR,SDC): one session, with its log in DIR
define exception_session
EXCEPTION_MODE=$(1) EXCEPTION_DB=$(2) EXCEPTION_DIR=$(3) EXCEPTION_SDC=$(4) TOOL_THREADS=$(EXCEPTION_THREADS) \
  $(PNR_RUN) scripts/exception_table.tcl > $(3)/$(1).log 2>&1
endef

.PHONY: exception-table exception-table-case
exception-table exception-table-case: TOOL_THREADS = $(EXCEPTION_THREADS)

exception-table:
	@mkdir -p $(EXCEPTION_DIR)
	@rm -f $(EXCEPTION_DIR)/*.tsv $(EXCEPTION_DIR)/*.txt
	@for mode in func shift table; do \
	  $(call exception_session,$$mode,$(EXCEPTION_DB),$(EXCEPTION_DIR)) \
	    || { echo "exception table: session $$mode failed"; tail -5 $(EXCEPTION_DIR)/$$mode.log; exit 1; }; \
	  grep -h "endpoints (" $(EXCEPTION_DIR)/$$mode.log || true; \
	done
	@sed -n '/^== Exceptions/,/^== By exception and group/p' $(EXCEPTION_DIR)/exception_table.txt | sed '$$d'
	@echo "full table $(EXCEPTION_DIR)/exception_table.txt"

# $(call exception_refusal,NAME,MODE,DATABASE,SDC,WORD): the session must fail and say WORD
define exception_refusal
	@if $(call exception_session,$(2),$(3),$(EXCEPTION_DIR)/case,$(4)); then \
	  echo "$(1): passed, but the case must fail"; exit 1; \
	elif ! grep -q "$(5)" $(EXCEPTION_DIR)/case/$(2).log; then \
	  echo "$(1): failed without '$(5)'"; tail -5 $(EXCEPTION_DIR)/case/$(2).log; exit 1; \
	else echo "$(1): refused as expected: $$(grep -m1 "$(5)" $(EXCEPTION_DIR)/case/$(2).log)"; fi
endef

# A bound that no path meets, a bound on a port that the design lacks, a database that does not exist, and
# a listing with a short line
exception-table-case:
	@mkdir -p $(EXCEPTION_DIR)/case
	$(call exception_refusal,no path,func,$(EXCEPTION_DB),tests/cases/exception_table_no_path.sdc,match no path)
	$(call exception_refusal,no port,func,$(EXCEPTION_DB),tests/cases/exception_table_no_port.sdc,match nothing)
	$(call exception_refusal,no database,func,$(EXCEPTION_DIR)/case/absent.odb,,missing file)
	@cp tests/cases/exception_table_short_line.tsv $(EXCEPTION_DIR)/case/func.tsv
	$(call exception_refusal,short line,table,,,cannot parse)

# HOLD BUFFERS AND CLOCK BRANCHES
# Hold buffers of the routed layout by the pin they protect and by the clock branches of launch and
# capture, register latency of gated and free registers by tile, and at FF the route stage's estimate of
# the ends near the hold margin against the extracted layout. One corner a session.
HOLD_DIR ?= $(BUILD)/hold_report
.PHONY: hold-report
hold-report:
	@mkdir -p $(HOLD_DIR)/logs
	@for corner in ff ss; do \
	  HOLD_CORNER=$$corner HOLD_DB=$(TIMING_DB) HOLD_SPEF=$(TIMING_SPEF) HOLD_REPORT_DIR=$(HOLD_DIR) \
	    HOLD_ESTIMATE=$(BUILD)/flow/reports/5_route_hold_estimate.rpt TOOL_THREADS=$(TIMING_THREADS) \
	    $(PNR_RUN) scripts/hold_report.tcl > $(HOLD_DIR)/logs/$$corner.log 2>&1 \
	    || { echo "hold report: session $$corner failed"; tail -5 $(HOLD_DIR)/logs/$$corner.log; exit 1; }; \
	  grep -h "^hold" $(HOLD_DIR)/logs/$$corner.log; \
	done
	@echo "reports $(HOLD_DIR)/ff.rpt and $(HOLD_DIR)/ss.rpt"
