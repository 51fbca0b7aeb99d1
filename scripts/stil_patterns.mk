# STIL PATTERN FILE
# The graded pattern set of the pattern test goes to the tester beside the scan description, as
# $(HANDOFF_VIEW)_patterns.stil. The check reads the file back into the pattern test's formats and applies
# what it read to the netlist, comparing the unload with the file's expected values.
HANDOFF_PATTERNS = $(HANDOFF_VIEW)_patterns.stil
PATTERN_DIGESTS ?= $(PATTERN_DIR)/digests.tsv
PATTERN_READ_DIR = $(PATTERN_DIR)/readback
PATTERN_CASE_FILES = $(PATTERN_DIR)/readback_case

.PHONY: handoff-patterns check-handoff-patterns check-handoff-patterns-case handoff-patterns-case-run

# $(call stil_pattern_run,FILE,DIR): reads FILE back into DIR and runs it on the netlist
define stil_pattern_run
	@mkdir -p $(2)/netlist
	$(PYTHON) scripts/stil_patterns.py read --patterns-file $(1) --description $(PATTERN_STIL) --dir $(2) \
	  --digests $(PATTERN_DIGESTS) --patterns $(PATTERN_COUNT)
	printf "%s\n" $(abspath $(CHECK_CELLS) models/fakeram7_128x64.sv $(PATTERN_NETLIST) tests/scan/dfe_pattern_tb.sv) > $(2)/netlist/files.f
	$(call check_sim,$(2)/netlist,dfe_pattern_tb,-DPATTERN_DUT=$(PATTERN_DUT) +patterns=$(PATTERN_COUNT) \
	  +shifts=$$(cat $(2)/shifts.txt) +load=$(abspath $(2))/load.mem +inputs=$(abspath $(2))/inputs.mem \
	  +expected=$(abspath $(2))/expected.mem +care=$(abspath $(2))/care.mem) || { tail -5 $(2)/netlist/sim.log; exit 1; }
	grep -E "^(MISMATCH|UNKNOWN|PATTERNS APPLIED|UNLOAD COMPARED)" $(2)/netlist/sim.log
	@grep -q "^PATTERNS APPLIED" $(2)/netlist/sim.log && grep -q "^UNLOAD COMPARED mismatches 0, unknown 0$$" $(2)/netlist/sim.log \
	  || { echo "PATTERN FAIL $(1) on $(PATTERN_NETLIST)"; exit 1; }
endef

# Only a set that the pattern test passed is written.
handoff-patterns:
	@$(call need,$(PATTERN_STIL) $(PATTERN_DIR)/report.txt)
	@grep -q "^PATTERN PASS" $(PATTERN_DIR)/report.txt || { echo "PATTERN FAIL no pass in $(PATTERN_DIR)/report.txt"; exit 1; }
	@mkdir -p $(dir $(HANDOFF_PATTERNS))
	$(PYTHON) scripts/stil_patterns.py write --description $(PATTERN_STIL) --dir $(PATTERN_DIR) \
	  --patterns $(PATTERN_COUNT) --out $(HANDOFF_PATTERNS)

check-handoff-patterns: $(CHECK_CELLS)
	@$(call need,$(HANDOFF_PATTERNS) $(PATTERN_STIL) $(PATTERN_NETLIST) $(PATTERN_DIGESTS))
	$(call stil_pattern_run,$(HANDOFF_PATTERNS),$(PATTERN_READ_DIR))

# An expected unload bit of the delivered file flipped, a load bit flipped, a set with a count that has no
# digest, and a shorter set whose digest is known but whose count is not the graded one
check-handoff-patterns-case: $(CHECK_CELLS)
	@$(call need,$(HANDOFF_PATTERNS) $(PATTERN_STIL) $(PATTERN_NETLIST) $(PATTERN_DIGESTS))
	@mkdir -p $(PATTERN_CASE_FILES) $(CHECKS_DIR)
	$(PYTHON) tests/cases/stil_pattern_cases.py unload --source $(HANDOFF_PATTERNS) --out $(PATTERN_CASE_FILES)/unload.stil
	$(call expect_failure,handoff_patterns_unload,$(MAKE) --no-print-directory handoff-patterns-case-run \
	  PATTERN_CASE_FILE=$(PATTERN_CASE_FILES)/unload.stil,^MISMATCH pattern)

	$(PYTHON) tests/cases/stil_pattern_cases.py load --source $(HANDOFF_PATTERNS) --out $(PATTERN_CASE_FILES)/load.stil
	$(call expect_failure,handoff_patterns_load,$(MAKE) --no-print-directory handoff-patterns-case-run \
	  PATTERN_CASE_FILE=$(PATTERN_CASE_FILES)/load.stil,^PATTERN FAIL stimulus sha256 .* differs)

	$(PYTHON) tests/cases/stil_pattern_cases.py count --description $(PATTERN_STIL) --dir $(PATTERN_DIR) \
	  --patterns $(PATTERN_COUNT) --digests $(PATTERN_DIGESTS) --out $(PATTERN_CASE_FILES)/count.stil
	$(call expect_failure,handoff_patterns_count,$(MAKE) --no-print-directory handoff-patterns-case-run \
	  PATTERN_CASE_FILE=$(PATTERN_CASE_FILES)/count.stil,^PATTERN FAIL no digest)

	$(PYTHON) tests/cases/stil_pattern_cases.py prefix --description $(PATTERN_STIL) --dir $(PATTERN_DIR) \
	  --patterns $(PATTERN_COUNT) --digests $(PATTERN_DIGESTS) --out $(PATTERN_CASE_FILES)/prefix.stil
	$(call expect_failure,handoff_patterns_prefix,$(MAKE) --no-print-directory handoff-patterns-case-run \
	  PATTERN_CASE_FILE=$(PATTERN_CASE_FILES)/prefix.stil,^PATTERN FAIL .* $(PATTERN_COUNT) wanted)

handoff-patterns-case-run: $(CHECK_CELLS)
	$(call stil_pattern_run,$(PATTERN_CASE_FILE),$(basename $(PATTERN_CASE_FILE)))
