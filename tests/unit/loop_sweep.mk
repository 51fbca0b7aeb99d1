# REGION UNIT TEST AND LOOP SWEEP
# Not part of ci: the sweep runs every delay from 72 to 1,500 at full rate and at 15 of 17.

BUILD ?= build

LOOP_SWEEP_DIR := $(BUILD)/loop_sweep
REGION_TB_FILES := tests/unit/dfe_region_tb.sv rtl/dfe_region.sv rtl/dfe_sram.sv rtl/dfe_clock_gate.sv \
  tests/unit/dfe_clock_gate_model.sv models/fakeram7_128x64.sv
REGION_TB := $(LOOP_SWEEP_DIR)/region/Vdfe_region_tb
# The first of the three region checks runs at the region count of the design description.
LOOP_REGIONS := $(or $(patsubst DFE_NUM_REGIONS=%,%,$(filter DFE_NUM_REGIONS=%,$(RTL_DEFINES))),4)

# name:plusargs, with commas for spaces; one thread each, four at a time. The changes run the
# delay writes and tracker moves at full rate and 15 of 17, and the moves again at one bubble in
# every 128 cycles, the bound of the interface rule.
LOOP_SWEEP_CHUNKS := \
  low:+sweep_from=72,+sweep_to=428,+changes \
  mid:+sweep_from=429,+sweep_to=785 \
  high:+sweep_from=786,+sweep_to=1142 \
  top:+sweep_from=1143,+sweep_to=1500
LOOP_SWEEP_LOGS := $(foreach entry,$(LOOP_SWEEP_CHUNKS),$(LOOP_SWEEP_DIR)/$(firstword $(subst :, ,$(entry))).log)

.PHONY: region-test region-gate-case loop-sweep loop-sweep-cases loop-bubbles

# The moves down at full rate are outside the interface rule and fail on the frozen RTL. The
# testbench passes them only if they fail as listed, in each of its three regions.
LOOP_SWEEP_LISTED := 6

# $(call region_build,DIR,FILES,LOG)
define region_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(1) --top-module dfe_region_tb \
	  $(addprefix -D,$(RTL_DEFINES)) $(2) > $(3) 2>&1 || (tail -n 30 $(3); exit 1)
endef

$(REGION_TB): $(REGION_TB_FILES)
	$(call region_build,$(LOOP_SWEEP_DIR)/region,$(REGION_TB_FILES),$(LOOP_SWEEP_DIR)/build.log)

# A run passes only on exit code 0 and a last line of PASS (Verilator's closing lines start with "- ").
region_pass = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "dfe_region_tb: PASS" ]

region-test: $(REGION_TB)
	@$(REGION_TB) > $(LOOP_SWEEP_DIR)/default.log 2>&1; code=$$?; \
	grep -E "^region [0-9] of|^delay errors" $(LOOP_SWEEP_DIR)/default.log; \
	if [ $$code -eq 0 ] && $(call region_pass,$(LOOP_SWEEP_DIR)/default.log); then echo "region-test: PASS"; \
	else echo "region-test: FAIL ($(LOOP_SWEEP_DIR)/default.log)"; exit 1; fi

# BAD CASE OF THE TAP-COPY GATES
# The region's gate reset term tied to 1 holds every tap-copy gate open. The copies then load the
# value they hold, so only the edge count of the region test can fail, and it must.
REGION_CASE_DIR := $(LOOP_SWEEP_DIR)/gate_case
REGION_CASE_FILES := $(subst rtl/dfe_region.sv,$(REGION_CASE_DIR)/dfe_region.sv,$(REGION_TB_FILES))
REGION_CASE_TB := $(REGION_CASE_DIR)/region/Vdfe_region_tb

$(REGION_CASE_DIR)/dfe_region.sv: rtl/dfe_region.sv tests/cases/region_gate_reset_stuck.patch
	@mkdir -p $(@D)
	patch -s -o - rtl/dfe_region.sv tests/cases/region_gate_reset_stuck.patch > $@.new
	@! cmp -s rtl/dfe_region.sv $@.new || { echo "the case changed nothing"; exit 1; }
	mv $@.new $@

$(REGION_CASE_TB): $(REGION_CASE_FILES)
	$(call region_build,$(@D),$(REGION_CASE_FILES),$(REGION_CASE_DIR)/build.log)

region-gate-case: $(REGION_CASE_TB)
	$(if $(value expect_failure),,$(error scripts/checks.mk gives no expect_failure))
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,region_gate_case,$(REGION_CASE_TB),copy clocked while it holds)
	@grep "tap-copy gates" $(CHECKS_DIR)/region_gate_case.log

# The table takes the per-delay lines of every chunk: minimum slack in edges by D mod 12 and by
# the half of the row that holds the newest symbol of the window, and the windows at slack 0 by
# how their row was read (after waiting for a row write, in a slot the pointer had just freed, on
# the edge after the row's own write). Window counts add the three regions of the test.
define loop_sweep_table
/^sweep / {
  for (i = 2; i <= NF; i++) { split($$i, kv, "="); f[kv[1]] = kv[2] }
  key = f["pattern"] " " f["residue"]; patterns[f["pattern"]] = 1; delays[f["pattern"]]++
  count[key]++; groups[key] += f["groups"]; zero[key] += f["zero"]; waited[key] += f["waited"]; freed[key] += f["freed"]; written[key] += f["written"]
  if (f["slack"] == 0) zerodelays[key]++
  if (!(key in slack) || f["slack"] < slack[key]) slack[key] = f["slack"]
  if (!(key in even) || f["even"] < even[key]) even[key] = f["even"]
  if (!(key in odd) || f["odd"] < odd[key]) odd[key] = f["odd"]
  if (f["errors"] > 0) errors++
}
END {
  split("full single paired 15of17 random", order, " ")
  for (o = 1; o <= 5; o++) {
    p = order[o]
    if (!(p in patterns)) continue
    printf "%s traffic, %d delays\n", p, delays[p]
    printf "  D mod 12  delays  slack  even half  odd half  delays at 0  windows at 0  waited  freed  written\n"
    for (r = 0; r < 12; r++) {
      key = p " " r
      printf "  %8d  %6d  %5d  %9d  %8d  %11d  %12d  %6d  %5d  %7d\n", r, count[key], slack[key], even[key], odd[key], zerodelays[key], zero[key], waited[key], freed[key], written[key]
    }
    if (delays[p] != 1429) { printf "%s traffic: %d delays swept, 1429 expected\n", p, delays[p]; bad = 1 }
  }
  if (errors > 0) { printf "%d delays with errors\n", errors; bad = 1 }
  exit bad
}
endef
export loop_sweep_table

loop-sweep: $(REGION_TB)
	@start=$$(date +%s); pids=""; \
	for entry in $(LOOP_SWEEP_CHUNKS); do \
	  name=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); \
	  $(REGION_TB) $$args > $(LOOP_SWEEP_DIR)/$$name.log 2>&1 & pids="$$pids $$!:$$name"; \
	done; \
	fail=0; \
	for item in $$pids; do \
	  pid=$${item%%:*}; name=$${item#*:}; log=$(LOOP_SWEEP_DIR)/$$name.log; \
	  wait $$pid; code=$$?; \
	  if [ $$code -eq 0 ] && $(call region_pass,$$log); then echo "$$name: PASS"; \
	  else echo "$$name: FAIL (exit $$code, $$log)"; grep "^miss:" $$log | cut -c1-300; fail=1; fi; \
	done; \
	cat $(LOOP_SWEEP_LOGS) \
	  | awk "$$loop_sweep_table" || fail=1; \
	grep -h -E "^(jumps|moves).*errors" $(LOOP_SWEEP_LOGS); \
	listed=$$(cat $(LOOP_SWEEP_LOGS) | grep -c "^listed miss:"); \
	grep -h "^listed miss:" $(LOOP_SWEEP_LOGS) | cut -c1-300; \
	if [ "$$listed" -ne $(LOOP_SWEEP_LISTED) ]; then echo "loop-sweep: $$listed listed misses, $(LOOP_SWEEP_LISTED) expected"; fail=1; fi; \
	echo "loop-sweep: $$(( $$(date +%s) - start )) s"; \
	exit $$fail

# Refusals: a failing segment that is not listed (moves at one bubble in 1,024 cycles), listed
# misses that pass (no visit moves, so the moves down at full rate never fall behind), and the
# tolerance table below with the bound set to 512 cycles.
loop-sweep-cases: $(REGION_TB)
	@fail=0; \
	$(REGION_TB) +moves +pattern=5 +bubble_every=1024 > $(LOOP_SWEEP_DIR)/case_unlisted.log 2>&1; \
	if ! $(call region_pass,$(LOOP_SWEEP_DIR)/case_unlisted.log) && grep -q "^miss: moves down from 84, 1in1024 traffic, region 0" $(LOOP_SWEEP_DIR)/case_unlisted.log; \
	then echo "unlisted failure: refused"; else echo "unlisted failure: NOT refused ($(LOOP_SWEEP_DIR)/case_unlisted.log)"; fail=1; fi; \
	$(REGION_TB) +moves +pattern=0 +move_percent=0 > $(LOOP_SWEEP_DIR)/case_listed.log 2>&1; \
	if ! $(call region_pass,$(LOOP_SWEEP_DIR)/case_listed.log) && grep -q "^miss: listed miss not failing as listed: moves down from 84" $(LOOP_SWEEP_DIR)/case_listed.log; \
	then echo "listed miss passing: refused"; else echo "listed miss passing: NOT refused ($(LOOP_SWEEP_DIR)/case_listed.log)"; fail=1; fi; \
	if $(MAKE) --no-print-directory loop-bubbles LOOP_BUBBLE_SPACINGS=512 LOOP_BUBBLE_RULE=512 \
	  LOOP_BUBBLE_LOG=$(LOOP_SWEEP_DIR)/case_bubbles.log > $(LOOP_SWEEP_DIR)/case_bubbles.txt 2>&1; \
	then echo "bound of 512 cycles: NOT refused ($(LOOP_SWEEP_DIR)/case_bubbles.txt)"; fail=1; else echo "bound of 512 cycles: refused"; fi; \
	exit $$fail

# TOLERANCE OF THE MOVES TO BUBBLES
# The four move segments with one bubble in every N cycles, at every phase of the bubble, four
# runs at a time. The table counts the phases at which each region failed; spacings up to the
# rule's bound must pass at every phase.
LOOP_BUBBLE_SPACINGS := 64 128 256 512 1024
LOOP_BUBBLE_RULE := 128
LOOP_BUBBLE_LOG := $(LOOP_SWEEP_DIR)/bubbles.log

define loop_bubble_table
{
  n = $$1; segment = $$3 " " $$4 " " $$5 " " $$6; sub(",", "", segment)
  key = n " " segment; runs[key]++; lines[n]++
  count[1] = $$(NF - 4); count[2] = $$(NF - 3); count[3] = $$(NF - 1)
  for (i = 1; i <= 3; i++) { sub(",", "", count[i]); if (count[i] + 0 > 0) failing[key, i]++ }
  if (!(key in order)) { order[key] = ++keys; names[keys] = key }
}
END {
  printf "  bubble every  segment               phases  failing phases: region 0 of %d  5 of 6  7 of 8\n", regions
  for (k = 1; k <= keys; k++) {
    key = names[k]; split(key, part, " ")
    printf "  %12d  %-20s %7d  %30d  %6d  %6d\n", part[1], part[2] " " part[3] " " part[4] " " part[5], runs[key], failing[key, 1], failing[key, 2], failing[key, 3]
    if (part[1] <= rule && failing[key, 1] + failing[key, 2] + failing[key, 3] > 0) bad = 1
  }
  split(spacings, spacing, " ")
  for (s in spacing) if (lines[spacing[s]] != 4 * spacing[s]) { printf "bubble every %d: %d segment lines, %d expected\n", spacing[s], lines[spacing[s]], 4 * spacing[s]; bad = 1 }
  exit bad
}
endef
export loop_bubble_table

loop-bubbles: $(REGION_TB)
	@start=$$(date +%s); \
	for n in $(LOOP_BUBBLE_SPACINGS); do for ((p = 0; p < n; p++)); do echo $$n $$p; done; done \
	  | xargs -P 4 -n 2 sh -c '$(REGION_TB) +moves +pattern=5 +bubble_every=$$0 +bubble_phase=$$1 2>&1 | grep "^moves .* from" | sed "s/^/$$0 $$1 /"' \
	  > $(LOOP_BUBBLE_LOG); \
	sort -s -n -k1,1 -k2,2 $(LOOP_BUBBLE_LOG) \
	  | awk -v rule=$(LOOP_BUBBLE_RULE) -v regions=$(LOOP_REGIONS) -v spacings="$(LOOP_BUBBLE_SPACINGS)" "$$loop_bubble_table"; fail=$$?; \
	echo "loop-bubbles: $$(( $$(date +%s) - start )) s"; \
	exit $$fail
