# PATTERN TEST
# Random scan patterns on a netlist with the test protocol's order of events, against responses of the RTL
# whose registers take the state by the names and polarities of the scan description. The netlist and the
# RTL each run in a simulation of their own.
PATTERN_DIR ?= $(CHECKS_DIR)/patterns
PATTERN_COUNT ?= 1024
PATTERN_SEED ?= 1
# Options of the pattern draw: weighted patterns (scripts/pattern_test.py, WEIGHTED PATTERNS) by default
PATTERN_WEIGHTS ?= --weighted
PATTERN_STIL ?= $(HANDOFF_VIEW).stil
PATTERN_NETLIST ?= $(HANDOFF_VIEW).v
PATTERN_DUT ?= $(HANDOFF_NAME)
PATTERN_PLACED_DIR ?= $(CHECKS_DIR)/patterns_placed
PATTERN_PLACED_COUNT ?= 256

.PHONY: check-patterns check-patterns-case check-patterns-placed pattern-case-run

# $(call pattern_run,STIL,NETLIST,DIR,COUNT,MODULE): prepares, simulates netlist and RTL, and compares
define pattern_run
	@mkdir -p $(3)/netlist $(3)/rtl
	@rm -f $(3)/strobes.txt $(3)/responses.txt
	$(PYTHON) scripts/pattern_test.py prepare --stil $(1) --netlist $(2) --dir $(3) --patterns $(4) --seed $(PATTERN_SEED) $(PATTERN_WEIGHTS)
	printf "%s\n" $(abspath $(CHECK_CELLS) models/fakeram7_128x64.sv $(2) tests/scan/dfe_pattern_tb.sv) > $(3)/netlist/files.f
	$(call check_sim,$(3)/netlist,dfe_pattern_tb,-DPATTERN_DUT=$(5) +patterns=$(4) +shifts=$$(cat $(3)/shifts.txt) \
	  +load=$(abspath $(3))/load.mem +inputs=$(abspath $(3))/inputs.mem +strobes=$(abspath $(3))/strobes.txt) \
	  || { tail -5 $(3)/netlist/sim.log; exit 1; }
	grep "^PATTERNS APPLIED" $(3)/netlist/sim.log
	printf "%s\n" $(abspath $(RTL) models/fakeram7_128x64.sv tb/dfe_kit_cells.sv $(3)/dfe_pattern_rtl_tb.sv) > $(3)/rtl/files.f
	$(call check_sim,$(3)/rtl,dfe_pattern_rtl_tb,+state=$(abspath $(3))/state.mem +inputs=$(abspath $(3))/inputs.mem \
	  +responses=$(abspath $(3))/responses.txt) || { tail -5 $(3)/rtl/sim.log; exit 1; }
	grep "^RESPONSES WRITTEN" $(3)/rtl/sim.log
	$(PYTHON) scripts/pattern_test.py compare --stil $(1) --dir $(3) --patterns $(4) --strobes $(3)/strobes.txt \
	  --responses $(3)/responses.txt | tee $(3)/report.txt; exit $${PIPESTATUS[0]}
endef

# The delivered netlist and scan description of the hand-off
check-patterns: $(CHECK_CELLS)
	@$(call need,$(PATTERN_STIL) $(PATTERN_NETLIST))
	$(call pattern_run,$(PATTERN_STIL),$(PATTERN_NETLIST),$(PATTERN_DIR),$(PATTERN_COUNT),$(PATTERN_DUT))

# Two cells on different chains name each other's register, so the RTL takes the state in the wrong places.
check-patterns-case: $(CHECK_CELLS)
	@$(call need,$(PATTERN_STIL) $(PATTERN_NETLIST))
	@mkdir -p $(PATTERN_DIR)/case
	$(PYTHON) tests/cases/stil_cases.py register $(PATTERN_STIL) $(PATTERN_DIR)/case/register.stil
	$(call expect_failure,patterns_case,$(MAKE) --no-print-directory pattern-case-run PATTERN_CASE_STIL=$(PATTERN_DIR)/case/register.stil \
	  PATTERN_CASE_NETLIST=$(PATTERN_NETLIST) PATTERN_CASE_DIR=$(PATTERN_DIR)/case PATTERN_CASE_COUNT=$(PATTERN_COUNT) \
	  PATTERN_CASE_DUT=$(PATTERN_DUT),^mismatch: )

pattern-case-run: $(CHECK_CELLS)
	$(call pattern_run,$(PATTERN_CASE_STIL),$(PATTERN_CASE_NETLIST),$(PATTERN_CASE_DIR),$(PATTERN_CASE_COUNT),$(PATTERN_CASE_DUT))

# The landing check's run: the scan description of the placed layout, a few patterns on its netlist, and the case;
# then the pattern file of that set, read back and applied, and its cases
check-patterns-placed: $(CHECK_CELLS)
	@$(call need,$(BUILD)/flow/3_place.odb $(BUILD)/flow/3_place.def $(BUILD)/flow/3_place.v)
	@mkdir -p $(PATTERN_PLACED_DIR)
	$(call scan_description,$(BUILD)/flow/3_place.odb,$(BUILD)/flow/3_place.def,$(PATTERN_PLACED_DIR)/dfe.stil,$(PATTERN_PLACED_DIR)/stil.log)
	$(PYTHON) scripts/check_stil.py --stil $(PATTERN_PLACED_DIR)/dfe.stil --netlist $(BUILD)/flow/3_place.v
	$(MAKE) --no-print-directory check-patterns check-patterns-case handoff-patterns check-handoff-patterns \
	  check-handoff-patterns-case PATTERN_STIL=$(PATTERN_PLACED_DIR)/dfe.stil \
	  PATTERN_NETLIST=$(BUILD)/flow/3_place.v PATTERN_DUT=dfe PATTERN_DIR=$(PATTERN_PLACED_DIR) \
	  PATTERN_COUNT=$(PATTERN_PLACED_COUNT) HANDOFF_VIEW=$(PATTERN_PLACED_DIR)/handoff/dfe
