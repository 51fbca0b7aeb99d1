# TESTBENCH RUNS
# One run per plusargs entry; the core period is appended last, as sign-off does.

BUILD ?= build
PYTHON ?= python3
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BENCH_DIR := $(BUILD)/bench
BENCH_FILES := $(RTL) models/fakeram7_128x64.sv tb/dfe_kit_cells.sv tb/dfe_model.sv tb/dfe_tb.sv
BENCH_PERIOD := +period_ns=$(CORE_PERIOD_NS)
BENCH_THREADS := 4

# name:plusargs, with commas for spaces; the same runs as design.json
BENCH_RUNS := \
  workload:+test=workload \
  loop:+test=loop,+worst_delay,+moves=down,+bubble_every=128 \
  history:+test=history \
  idle:+test=idle \
  core_reset:+test=core_reset \
  ring_reset:+test=ring_reset \
  resets:+test=resets \
  writes:+test=writes \
  range:+test=range \
  frames:+test=frames \
  tracker:+test=tracker \
  random:+test=random,+seed=1

# run one entry, time it, and pass it only on a last line of BENCH PASS
# (Verilator's own closing lines start with "- " and are skipped)
define bench_loop
	@fail=0; \
	for entry in $(BENCH_RUNS); do \
	  name=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); \
	  log=$(BENCH_DIR)/$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$args $(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "%-12s pass %6.1f s\n" $$name $$seconds; \
	  else \
	    printf "%-12s FAIL %6.1f s (exit %s, %s)\n" $$name $$seconds $$code $$log; fail=1; \
	  fi; \
	done; \
	exit $$fail
endef

.PHONY: bench bench-build bench-poppy

bench-build: $(BENCH_DIR)/verilator/Vdfe_tb

$(BENCH_DIR)/verilator/Vdfe_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  --top-module dfe_tb $(addprefix -D,$(RTL_DEFINES)) -Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1)

bench: bench-build
	$(call bench_loop,verilator,$(BENCH_DIR)/verilator/Vdfe_tb)

$(BENCH_DIR)/poppy/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	printf "%s\n" $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/poppy/files.f
	$(call bench_loop,poppy,poppy sim -f $(BENCH_DIR)/poppy/files.f --top dfe_tb $(addprefix -D,$(RTL_DEFINES)) --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache)

# OTHER BUILDS OF THE BENCH
# The bench with another file list in place of the RTL, for checks that bring their own top
# named dfe. $(call bench_compile,DIR,FILES) builds DIR/$(BENCH_BINARY) as bench-build does.
BENCH_BINARY := Vdfe_tb

define bench_compile
	@mkdir -p $(1)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  --top-module dfe_tb $(addprefix -D,$(RTL_DEFINES)) -Mdir $(1) $(2) > $(1)/build.log 2>&1 \
	  || (tail -n 30 $(1)/build.log; exit 1)
endef

# Plusargs of such runs. The simulator stops at the first $error unless told otherwise, and
# $(call bench_random_start,SEED) starts every variable from a seeded two-state random value.
BENCH_ALL_ERRORS := +verilator+error+limit+1000000
bench_random_start = +verilator+rand+reset+2 +verilator+seed+$(1)
