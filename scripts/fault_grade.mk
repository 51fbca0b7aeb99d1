# STUCK-AT GRADE
# Single stuck-at faults sampled from the pins of a netlist's standard cells, each simulated alone on a
# copy of the netlist that selects it by index at run time, with the pattern test's patterns and masks.
# A fault counts as detected where a compared unload position differs from the fault-free copy's.
FAULT_DIR ?= $(CHECKS_DIR)/fault_grade
FAULT_NETLIST ?= $(PATTERN_NETLIST)
FAULT_STIL ?= $(PATTERN_STIL)
FAULT_DUT ?= $(PATTERN_DUT)
FAULT_SEED ?= 1
FAULT_SAMPLE ?= 2000
FAULT_PATTERNS ?= 1024
FAULT_JOBS ?= 12
FAULT_PLACED_DIR ?= $(CHECKS_DIR)/fault_grade_placed
FAULT_PLACED_SAMPLE ?= 64
FAULT_PLACED_PATTERNS ?= 256
FAULT_PLACED_JOBS ?= 4

.PHONY: fault-grade fault-grade-placed check-fault-grade-cases

# $(call fault_run,DIR,NETLIST,STIL,DUT,SAMPLE,PATTERNS,JOBS)
define fault_run
	@mkdir -p $(1)/patterns $(1)/rtl $(1)/sim $(1)/logs
	@rm -f $(1)/report.txt $(1)/results.tsv $(1)/good.txt
	$(PYTHON) scripts/pattern_test.py prepare --stil $(3) --netlist $(2) --dir $(1)/patterns --patterns $(6) \
	  --seed $(PATTERN_SEED) $(PATTERN_WEIGHTS)
	printf "%s\n" $(abspath $(RTL) models/fakeram7_128x64.sv tb/dfe_kit_cells.sv $(1)/patterns/dfe_pattern_rtl_tb.sv) \
	  > $(1)/rtl/files.f
	$(call check_sim,$(1)/rtl,dfe_pattern_rtl_tb,+state=$(abspath $(1))/patterns/state.mem \
	  +inputs=$(abspath $(1))/patterns/inputs.mem +responses=$(abspath $(1))/patterns/responses.txt) \
	  || { tail -5 $(1)/rtl/sim.log; exit 1; }
	grep "^RESPONSES WRITTEN" $(1)/rtl/sim.log
	$(PYTHON) scripts/fault_list.py --netlist $(2) --cells $(CHECK_CELLS) --stil $(3) --masks $(1)/patterns/masks.tsv \
	  --seed $(FAULT_SEED) --sample $(5) --out $(1)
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
fault-grade: $(CHECK_CELLS)
	@$(call need,$(FAULT_STIL) $(FAULT_NETLIST))
	$(call fault_run,$(FAULT_DIR),$(FAULT_NETLIST),$(FAULT_STIL),$(FAULT_DUT),$(FAULT_SAMPLE),$(FAULT_PATTERNS),$(FAULT_JOBS))

# The landing check's grade: a short sample drawn now from the placed netlist, with the scan description
# that check-patterns-placed wrote, and the cases
fault-grade-placed: $(CHECK_CELLS)
	@$(call need,$(BUILD)/flow/3_place.v $(PATTERN_PLACED_DIR)/dfe.stil)
	$(call fault_run,$(FAULT_PLACED_DIR),$(BUILD)/flow/3_place.v,$(PATTERN_PLACED_DIR)/dfe.stil,dfe,$(FAULT_PLACED_SAMPLE),$(FAULT_PLACED_PATTERNS),$(FAULT_PLACED_JOBS))
	$(MAKE) --no-print-directory check-fault-grade-cases FAULT_DIR=$(FAULT_PLACED_DIR) FAULT_NETLIST=$(BUILD)/flow/3_place.v \
	  FAULT_STIL=$(PATTERN_PLACED_DIR)/dfe.stil FAULT_DUT=dfe FAULT_PATTERNS=$(FAULT_PLACED_PATTERNS) \
	  FAULT_JOBS=$(FAULT_PLACED_JOBS)

# CASES OF THE GRADE
# Each on the grade just run in FAULT_DIR: a netlist whose fault-free run differs from the RTL, a sampled
# pin that the netlist lacks, a run that crashes, runs that time out, and a compare that hides every
# position, so that the faults on the scan path and the planted clock faults go undetected.
FAULT_CASE_DIR = $(FAULT_DIR)/cases
FAULT_CASE_RUN = $(PYTHON) scripts/fault_grade.py faults --dir $(FAULT_DIR)/patterns --patterns $(FAULT_PATTERNS) \
  --expected $(FAULT_DIR)/good.txt --jobs $(FAULT_JOBS)
fault_case_command = $(call fault_sim,$(abspath $(FAULT_DIR))/sim,$(FAULT_DUT))

check-fault-grade-cases: $(CHECK_CELLS)
	@$(call need,$(FAULT_DIR)/sample.tsv $(FAULT_DIR)/good.txt $(FAULT_DIR)/logs/fault_free_seconds.txt)
	@mkdir -p $(FAULT_CASE_DIR)/fault_free/sim $(FAULT_CASE_DIR)/logs
	$(PYTHON) tests/cases/grade_cases.py fault-free --netlist $(FAULT_NETLIST) --cells $(CHECK_CELLS) --stil $(FAULT_STIL) \
	  --masks $(FAULT_DIR)/patterns/masks.tsv --out $(FAULT_CASE_DIR)/fault_free/netlist.v
	$(PYTHON) scripts/fault_netlist.py --netlist $(FAULT_CASE_DIR)/fault_free/netlist.v --sample $(FAULT_DIR)/sample.tsv \
	  --top $(FAULT_DUT) --out $(FAULT_CASE_DIR)/fault_free/netlist_faults.v
	printf "%s\n" $(abspath $(CHECK_CELLS) models/fakeram7_128x64.sv $(FAULT_CASE_DIR)/fault_free/netlist_faults.v \
	  tests/scan/dfe_pattern_tb.sv) > $(FAULT_CASE_DIR)/fault_free/sim/files.f
	$(call expect_failure,grade_fault_free,$(MAKE) --no-print-directory fault-case-fault-free,^mismatch: )
	$(PYTHON) tests/cases/grade_cases.py missing-pin --sample $(FAULT_DIR)/sample.tsv --out $(FAULT_CASE_DIR)/missing_pin.tsv
	$(call expect_failure,grade_missing_pin,$(PYTHON) scripts/fault_netlist.py --netlist $(FAULT_NETLIST) \
	  --sample $(FAULT_CASE_DIR)/missing_pin.tsv --top $(FAULT_DUT) --out $(FAULT_CASE_DIR)/missing_pin.v,is not in)
	$(PYTHON) tests/cases/grade_cases.py planted --sample $(FAULT_DIR)/sample.tsv --out $(FAULT_CASE_DIR)/planted.tsv
	cp $(FAULT_DIR)/logs/fault_free_seconds.txt $(FAULT_CASE_DIR)/logs/
	$(call expect_failure,grade_crash,$(MAKE) --no-print-directory fault-case-report FAULT_CASE_NAME=crash \
	  FAULT_CASE_ARGS="--command '$(subst -f $(abspath $(FAULT_DIR))/sim/files.f,-f $(abspath $(FAULT_CASE_DIR))/missing.f,$(fault_case_command))'",the run ended in a crash)
	$(call expect_failure,grade_timeout,$(MAKE) --no-print-directory fault-case-report FAULT_CASE_NAME=timeout \
	  FAULT_CASE_ARGS="--timeout 0.2 --command '$(fault_case_command)'",the run ended in a timeout)
	$(PYTHON) tests/cases/grade_cases.py hidden --care $(FAULT_DIR)/patterns/care.mem --out $(FAULT_CASE_DIR)/care_hidden.mem
	$(call expect_failure,grade_scan_path,$(MAKE) --no-print-directory fault-case-report FAULT_CASE_NAME=scan_path \
	  FAULT_CASE_ARGS="--care $(abspath $(FAULT_CASE_DIR))/care_hidden.mem --command '$(fault_case_command)'",^GRADE FAIL scan path fault)

# Index 0 of the case netlist against the RTL, as the grade holds its own fault-free run
.PHONY: fault-case-fault-free fault-case-report
fault-case-fault-free:
	$(PYTHON) scripts/fault_grade.py good --sample $(FAULT_DIR)/sample.tsv --dir $(FAULT_DIR)/patterns \
	  --patterns $(FAULT_PATTERNS) --expected $(FAULT_CASE_DIR)/fault_free/good.txt --logs $(FAULT_CASE_DIR)/fault_free \
	  --command "$(call fault_sim,$(abspath $(FAULT_CASE_DIR))/fault_free/sim,$(FAULT_DUT))"
	$(PYTHON) scripts/pattern_test.py compare --stil $(FAULT_STIL) --dir $(FAULT_DIR)/patterns --patterns $(FAULT_PATTERNS) \
	  --strobes $(FAULT_CASE_DIR)/fault_free/good.txt --responses $(FAULT_DIR)/patterns/responses.txt

# The planted faults alone, run with FAULT_CASE_ARGS, then the report
fault-case-report:
	$(FAULT_CASE_RUN) --sample $(FAULT_CASE_DIR)/planted.tsv --logs $(FAULT_CASE_DIR)/logs \
	  --results $(FAULT_CASE_DIR)/$(FAULT_CASE_NAME).tsv $(FAULT_CASE_ARGS)
	$(PYTHON) scripts/fault_grade.py report --sample $(FAULT_CASE_DIR)/planted.tsv --results $(FAULT_CASE_DIR)/$(FAULT_CASE_NAME).tsv \
	  --patterns $(FAULT_PATTERNS) --netlist $(FAULT_NETLIST) --cells $(CHECK_CELLS) --stil $(FAULT_STIL) \
	  --masks $(FAULT_DIR)/patterns/masks.tsv --report $(FAULT_CASE_DIR)/$(FAULT_CASE_NAME).txt
