# LOCKSTEP OF THE GATED RTL WITH RELEASE 1.2
# Not part of ci. The bench drives a top named dfe that holds the working tree's RTL and the released
# RTL side by side, and every output of the two is compared on every edge of both clocks.

BUILD ?= build
PYTHON ?= python3

LOCKSTEP_RELEASE := 710ce44
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_SEED ?= 1
# Files of the design description as released
LOCKSTEP_RELEASED_RTL = $(shell git show $(LOCKSTEP_RELEASE):$(DESIGN_JSON) | \
  $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
LOCKSTEP_BENCH := models/fakeram7_128x64.sv tb/dfe_kit_cells.sv tb/dfe_model.sv tb/dfe_tb.sv tests/lockstep/dfe_lockstep.sv
LOCKSTEP_BIN := $(LOCKSTEP_DIR)/sim/$(BENCH_BINARY)

# The sign-off's twelve runs and the bench's three worst-delay runs, as name:plusargs
LOCKSTEP_RUNS = $(BENCH_RUNS) \
  worst_delay:+test=worst_delay \
  moves_128:+test=worst_delay,+moves=down,+bubble_every=128 \
  moves_full:+test=worst_delay,+moves=down
# The full-rate moves break the interface rule and fail the bench on the released RTL as well
LOCKSTEP_BENCH_MISSES := moves_full

.PHONY: lockstep lockstep-random lockstep-case lockstep-case-run

# RENAMED COPIES
$(LOCKSTEP_DIR)/released/files.f: tests/lockstep/prefix_modules.py
	@test -n "$(LOCKSTEP_RELEASED_RTL)" || { echo "no file list in $(LOCKSTEP_RELEASE):$(DESIGN_JSON)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)/source
	for file in $(LOCKSTEP_RELEASED_RTL); do git show $(LOCKSTEP_RELEASE):$$file > $(@D)/source/$$(basename $$file) || exit 1; done
	$(PYTHON) tests/lockstep/prefix_modules.py --prefix r12_ --out $(@D) $(addprefix $(@D)/source/,$(notdir $(LOCKSTEP_RELEASED_RTL))) > $@

$(LOCKSTEP_DIR)/gated/files.f: tests/lockstep/prefix_modules.py $(RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) tests/lockstep/prefix_modules.py --prefix gated_ --out $(@D) $(RTL) > $@

$(LOCKSTEP_BIN): $(LOCKSTEP_DIR)/released/files.f $(LOCKSTEP_DIR)/gated/files.f $(LOCKSTEP_BENCH)
	$(if $(value bench_compile),,$(error tools/sim.mk gives no bench_compile))
	$(call bench_compile,$(@D),$(LOCKSTEP_BENCH) $$(cat $(LOCKSTEP_DIR)/released/files.f $(LOCKSTEP_DIR)/gated/files.f))

# RUNS
# $(call lockstep_loop,BINARY,LOG_DIR,RUNS,PLUSARGS): a run passes on exit code 0, LOCKSTEP PASS and
# the bench's own verdict, which is BENCH FAIL for the listed misses and BENCH PASS for the others.
define lockstep_loop
	$(if $(value BENCH_ALL_ERRORS),,$(error tools/sim.mk gives no BENCH_ALL_ERRORS))
	@mkdir -p $(2); fail=0; runs=0; passed=0; core=0; ring=0; \
	for entry in $(3); do \
	  name=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); log=$(2)/$$name.log; runs=$$((runs + 1)); \
	  expected="BENCH PASS"; case " $(LOCKSTEP_BENCH_MISSES) " in *" $$name "*) expected="BENCH FAIL";; esac; \
	  start=$$(date +%s.%N); \
	  $(1) $$args $(BENCH_PERIOD) $(BENCH_ALL_ERRORS) $(4) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  lockstep=$$(grep -m1 -E '^LOCKSTEP (PASS|FAIL) ' $$log); \
	  bench=$$(grep -E '^BENCH (PASS|FAIL [0-9]+ errors)$$' $$log | tail -n 1 | cut -d' ' -f1-2); \
	  if [ $$code -eq 0 ] && [ "$${lockstep#LOCKSTEP PASS }" != "$$lockstep" ] && [ "$$bench" = "$$expected" ]; then \
	    printf "%-12s pass %6.1f s  %-10s  %s\n" $$name $$seconds "$$bench" "$${lockstep#LOCKSTEP PASS }"; \
	    set -- $${lockstep#LOCKSTEP PASS }; passed=$$((passed + 1)); core=$$((core + $$1)); ring=$$((ring + $$4)); \
	  else \
	    printf "%-12s FAIL %6.1f s  %-10s  %s (exit %s, %s)\n" $$name $$seconds "$${bench:-no bench verdict}" \
	      "$${lockstep:-no lockstep verdict}" $$code $$log; \
	    grep -m3 "LOCKSTEP MISMATCH" $$log; fail=1; \
	  fi; \
	done; \
	echo "$$passed of $$runs runs passed, $$core core cycles and $$ring ring cycles in those"; \
	exit $$fail
endef

lockstep_header = @echo "gated RTL sha256 $$(cat $(RTL) | sha256sum | cut -c1-16) (files of $(DESIGN_JSON)), released RTL $(LOCKSTEP_RELEASE), core period $(CORE_PERIOD_NS) ns"

lockstep: $(LOCKSTEP_BIN)
	$(lockstep_header)
	$(call lockstep_loop,$(LOCKSTEP_BIN),$(LOCKSTEP_DIR)/runs,$(LOCKSTEP_RUNS))

# Each design starts from its own random state, so the comparison starts at the release of both
# reset pins.
lockstep-random: $(LOCKSTEP_BIN)
	$(lockstep_header)
	$(call lockstep_loop,$(LOCKSTEP_BIN),$(LOCKSTEP_DIR)/random_$(LOCKSTEP_SEED),$(LOCKSTEP_RUNS),$(call bench_random_start,$(LOCKSTEP_SEED)) +lockstep_after_reset)

# BAD CASE
# The ring node's fetch register on a gate held open in core reset. A core reset soon after a read's
# acknowledge reloads it from the cleared read data, so the read returns 0 with good status.
LOCKSTEP_CASE_DIR := $(LOCKSTEP_DIR)/case
LOCKSTEP_CASE_BIN := $(LOCKSTEP_CASE_DIR)/sim/$(BENCH_BINARY)
LOCKSTEP_CASE_RUNS := core_reset:+test=core_reset

$(LOCKSTEP_CASE_DIR)/rtl/dfe_ring.sv: rtl/dfe_ring.sv tests/cases/lockstep_fetch_gate.patch
	mkdir -p $(@D)
	patch -s -o - rtl/dfe_ring.sv tests/cases/lockstep_fetch_gate.patch > $@.new && mv $@.new $@

$(LOCKSTEP_CASE_DIR)/gated/files.f: tests/lockstep/prefix_modules.py $(RTL) $(LOCKSTEP_CASE_DIR)/rtl/dfe_ring.sv
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) tests/lockstep/prefix_modules.py --prefix gated_ --out $(@D) \
	  $(subst rtl/dfe_ring.sv,$(LOCKSTEP_CASE_DIR)/rtl/dfe_ring.sv,$(RTL)) > $@

$(LOCKSTEP_CASE_BIN): $(LOCKSTEP_DIR)/released/files.f $(LOCKSTEP_CASE_DIR)/gated/files.f $(LOCKSTEP_BENCH)
	$(if $(value bench_compile),,$(error tools/sim.mk gives no bench_compile))
	$(call bench_compile,$(@D),$(LOCKSTEP_BENCH) $$(cat $(LOCKSTEP_DIR)/released/files.f $(LOCKSTEP_CASE_DIR)/gated/files.f))

lockstep-case: $(LOCKSTEP_CASE_BIN)
	$(if $(value expect_failure),,$(error scripts/checks.mk gives no expect_failure))
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,lockstep_case,$(MAKE) --no-print-directory lockstep-case-run,MISMATCH.*: ring_out_data gated)

lockstep-case-run:
	$(call lockstep_loop,$(LOCKSTEP_CASE_BIN),$(LOCKSTEP_CASE_DIR)/runs,$(LOCKSTEP_CASE_RUNS))
