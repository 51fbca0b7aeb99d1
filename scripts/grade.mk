# STUCK-AT GRADE
# Single stuck-at faults sampled from the pins of a netlist's standard cells, each simulated alone on a
# copy of the netlist that selects it by index at run time, with the pattern test's patterns and masks.
# A fault counts as detected where a compared unload position differs from the fault-free copy's.
GRADE_DIR ?= $(CHECKS_DIR)/grade
GRADE_NETLIST ?= $(PATTERN_NETLIST)
GRADE_STIL ?= $(PATTERN_STIL)
GRADE_DUT ?= $(PATTERN_DUT)
GRADE_SEED ?= 1
GRADE_SAMPLE ?= 2000
GRADE_PATTERNS ?= 1024
GRADE_JOBS ?= 12
GRADE_PLACED_DIR ?= $(CHECKS_DIR)/grade_placed
GRADE_PLACED_SAMPLE ?= 64
GRADE_PLACED_PATTERNS ?= 128
GRADE_PLACED_JOBS ?= 4

.PHONY: grade grade-placed check-grade-cases

# $(call grade_run,DIR,NETLIST,STIL,DUT,SAMPLE,PATTERNS,JOBS)
define grade_run
	@mkdir -p $(1)/patterns $(1)/rtl $(1)/sim $(1)/logs
	@rm -f $(1)/report.txt $(1)/results.tsv $(1)/good.txt
	$(PYTHON) scripts/pattern_test.py prepare --stil $(3) --netlist $(2) --dir $(1)/patterns --patterns $(6) \
	  --seed $(PATTERN_SEED)
	printf "%s\n" $(abspath $(RTL) models/fakeram7_128x64.sv tb/dfe_kit_cells.sv $(1)/patterns/dfe_pattern_rtl_tb.sv) \
	  > $(1)/rtl/files.f
	$(call check_sim,$(1)/rtl,dfe_pattern_rtl_tb,+state=$(abspath $(1))/patterns/state.mem \
	  +inputs=$(abspath $(1))/patterns/inputs.mem +responses=$(abspath $(1))/patterns/responses.txt) \
	  || { tail -5 $(1)/rtl/sim.log; exit 1; }
	grep "^RESPONSES WRITTEN" $(1)/rtl/sim.log
	$(PYTHON) scripts/fault_list.py --netlist $(2) --cells $(CHECK_CELLS) --stil $(3) --masks $(1)/patterns/masks.tsv \
	  --seed $(GRADE_SEED) --sample $(5) --out $(1)
	$(PYTHON) scripts/fault_netlist.py --netlist $(2) --sample $(1)/sample.tsv --top $(4) --out $(1)/netlist_faults.v
	printf "%s\n" $(abspath $(CHECK_CELLS) models/fakeram7_128x64.sv $(1)/netlist_faults.v tests/scan/dfe_pattern_tb.sv) \
	  > $(1)/sim/files.f
	$(PYTHON) scripts/fault_grade.py good --sample $(1)/sample.tsv --dir $(1)/patterns --patterns $(6) \
	  --expected $(1)/good.txt --logs $(1)/logs --command "$(call fault_sim,$(abspath $(1))/sim,$(4))"
	$(PYTHON) scripts/pattern_test.py compare --stil $(3) --dir $(1)/patterns --patterns $(6) --strobes $(1)/good.txt \
	  --responses $(1)/patterns/responses.txt | tee $(1)/fault_free.txt; exit $${PIPESTATUS[0]}
	$(PYTHON) scripts/fault_grade.py faults --sample $(1)/sample.tsv --dir $(1)/patterns --patterns $(6) \
	  --expected $(1)/good.txt --logs $(1)/logs --results $(1)/results.tsv --jobs $(7) \
	  --command "$(call fault_sim,$(abspath $(1))/sim,$(4))" | tee $(1)/run.txt
	$(PYTHON) scripts/fault_grade.py report --sample $(1)/sample.tsv --results $(1)/results.tsv --patterns $(6) \
	  --netlist $(2) --cells $(CHECK_CELLS) --stil $(3) --masks $(1)/patterns/masks.tsv --report $(1)/report.txt
endef

# The delivered netlist and scan description of the hand-off
grade: $(CHECK_CELLS)
	@$(call need,$(GRADE_STIL) $(GRADE_NETLIST))
	$(call grade_run,$(GRADE_DIR),$(GRADE_NETLIST),$(GRADE_STIL),$(GRADE_DUT),$(GRADE_SAMPLE),$(GRADE_PATTERNS),$(GRADE_JOBS))

# The landing check's grade: a short sample drawn now from the placed netlist, with the scan description
# that check-patterns-placed wrote, and the cases
grade-placed: $(CHECK_CELLS)
	@$(call need,$(BUILD)/flow/3_place.v $(PATTERN_PLACED_DIR)/dfe.stil)
	$(call grade_run,$(GRADE_PLACED_DIR),$(BUILD)/flow/3_place.v,$(PATTERN_PLACED_DIR)/dfe.stil,dfe,$(GRADE_PLACED_SAMPLE),$(GRADE_PLACED_PATTERNS),$(GRADE_PLACED_JOBS))
	$(MAKE) --no-print-directory check-grade-cases GRADE_DIR=$(GRADE_PLACED_DIR) GRADE_NETLIST=$(BUILD)/flow/3_place.v \
	  GRADE_STIL=$(PATTERN_PLACED_DIR)/dfe.stil GRADE_DUT=dfe GRADE_PATTERNS=$(GRADE_PLACED_PATTERNS) \
	  GRADE_JOBS=$(GRADE_PLACED_JOBS)

# CASES OF THE GRADE
# Each on the grade just run in GRADE_DIR: a netlist whose fault-free run differs from the RTL, a sampled
# pin that the netlist lacks, a run that crashes, runs that time out, and a compare that hides every
# position, so that the faults on the scan path and the planted clock faults go undetected.
GRADE_CASE_DIR = $(GRADE_DIR)/cases
GRADE_CASE_RUN = $(PYTHON) scripts/fault_grade.py faults --dir $(GRADE_DIR)/patterns --patterns $(GRADE_PATTERNS) \
  --expected $(GRADE_DIR)/good.txt --jobs $(GRADE_JOBS)
grade_case_command = $(call fault_sim,$(abspath $(GRADE_DIR))/sim,$(GRADE_DUT))

check-grade-cases: $(CHECK_CELLS)
	@$(call need,$(GRADE_DIR)/sample.tsv $(GRADE_DIR)/good.txt $(GRADE_DIR)/logs/fault_free_seconds.txt)
	@mkdir -p $(GRADE_CASE_DIR)/fault_free/sim $(GRADE_CASE_DIR)/logs
	$(PYTHON) tests/cases/grade_cases.py fault-free --netlist $(GRADE_NETLIST) --cells $(CHECK_CELLS) --stil $(GRADE_STIL) \
	  --masks $(GRADE_DIR)/patterns/masks.tsv --out $(GRADE_CASE_DIR)/fault_free/netlist.v
	$(PYTHON) scripts/fault_netlist.py --netlist $(GRADE_CASE_DIR)/fault_free/netlist.v --sample $(GRADE_DIR)/sample.tsv \
	  --top $(GRADE_DUT) --out $(GRADE_CASE_DIR)/fault_free/netlist_faults.v
	printf "%s\n" $(abspath $(CHECK_CELLS) models/fakeram7_128x64.sv $(GRADE_CASE_DIR)/fault_free/netlist_faults.v \
	  tests/scan/dfe_pattern_tb.sv) > $(GRADE_CASE_DIR)/fault_free/sim/files.f
	$(call expect_failure,grade_fault_free,$(MAKE) --no-print-directory grade-case-fault-free,^mismatch: )
	$(PYTHON) tests/cases/grade_cases.py missing-pin --sample $(GRADE_DIR)/sample.tsv --out $(GRADE_CASE_DIR)/missing_pin.tsv
	$(call expect_failure,grade_missing_pin,$(PYTHON) scripts/fault_netlist.py --netlist $(GRADE_NETLIST) \
	  --sample $(GRADE_CASE_DIR)/missing_pin.tsv --top $(GRADE_DUT) --out $(GRADE_CASE_DIR)/missing_pin.v,is not in)
	$(PYTHON) tests/cases/grade_cases.py planted --sample $(GRADE_DIR)/sample.tsv --out $(GRADE_CASE_DIR)/planted.tsv
	cp $(GRADE_DIR)/logs/fault_free_seconds.txt $(GRADE_CASE_DIR)/logs/
	$(call expect_failure,grade_crash,$(MAKE) --no-print-directory grade-case-report GRADE_CASE_NAME=crash \
	  GRADE_CASE_ARGS="--command '$(subst -f $(abspath $(GRADE_DIR))/sim/files.f,-f $(abspath $(GRADE_CASE_DIR))/missing.f,$(grade_case_command))'",the run ended in a crash)
	$(call expect_failure,grade_timeout,$(MAKE) --no-print-directory grade-case-report GRADE_CASE_NAME=timeout \
	  GRADE_CASE_ARGS="--timeout 0.2 --command '$(grade_case_command)'",the run ended in a timeout)
	$(PYTHON) tests/cases/grade_cases.py hidden --care $(GRADE_DIR)/patterns/care.mem --out $(GRADE_CASE_DIR)/care_hidden.mem
	$(call expect_failure,grade_scan_path,$(MAKE) --no-print-directory grade-case-report GRADE_CASE_NAME=scan_path \
	  GRADE_CASE_ARGS="--care $(abspath $(GRADE_CASE_DIR))/care_hidden.mem --command '$(grade_case_command)'",^GRADE FAIL scan path fault)

# Index 0 of the case netlist against the RTL, as the grade holds its own fault-free run
.PHONY: grade-case-fault-free grade-case-report
grade-case-fault-free:
	$(PYTHON) scripts/fault_grade.py good --sample $(GRADE_DIR)/sample.tsv --dir $(GRADE_DIR)/patterns \
	  --patterns $(GRADE_PATTERNS) --expected $(GRADE_CASE_DIR)/fault_free/good.txt --logs $(GRADE_CASE_DIR)/fault_free \
	  --command "$(call fault_sim,$(abspath $(GRADE_CASE_DIR))/fault_free/sim,$(GRADE_DUT))"
	$(PYTHON) scripts/pattern_test.py compare --stil $(GRADE_STIL) --dir $(GRADE_DIR)/patterns --patterns $(GRADE_PATTERNS) \
	  --strobes $(GRADE_CASE_DIR)/fault_free/good.txt --responses $(GRADE_DIR)/patterns/responses.txt

# The planted faults alone, run with GRADE_CASE_ARGS, then the report
grade-case-report:
	$(GRADE_CASE_RUN) --sample $(GRADE_CASE_DIR)/planted.tsv --logs $(GRADE_CASE_DIR)/logs \
	  --results $(GRADE_CASE_DIR)/$(GRADE_CASE_NAME).tsv $(GRADE_CASE_ARGS)
	$(PYTHON) scripts/fault_grade.py report --sample $(GRADE_CASE_DIR)/planted.tsv --results $(GRADE_CASE_DIR)/$(GRADE_CASE_NAME).tsv \
	  --patterns $(GRADE_PATTERNS) --netlist $(GRADE_NETLIST) --cells $(CHECK_CELLS) --stil $(GRADE_STIL) \
	  --masks $(GRADE_DIR)/patterns/masks.tsv --report $(GRADE_CASE_DIR)/$(GRADE_CASE_NAME).txt
