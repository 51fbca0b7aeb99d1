# REGION UNIT TEST AND LOOP SWEEP
# Not part of ci: the sweep runs every delay from 72 to 1,500 at full rate and at 15 of 17.

BUILD ?= build

LOOP_SWEEP_DIR := $(BUILD)/loop_sweep
REGION_TB_FILES := tests/unit/dfe_region_tb.sv rtl/dfe_region.sv rtl/dfe_sram.sv models/fakeram7_128x64.sv
REGION_TB := $(LOOP_SWEEP_DIR)/region/Vdfe_region_tb

# name:plusargs, with commas for spaces; one thread each, four at a time
LOOP_SWEEP_CHUNKS := \
  low:+sweep_from=72,+sweep_to=428,+changes \
  mid:+sweep_from=429,+sweep_to=785 \
  high:+sweep_from=786,+sweep_to=1142 \
  top:+sweep_from=1143,+sweep_to=1500

.PHONY: region-test loop-sweep

$(REGION_TB): $(REGION_TB_FILES)
	@mkdir -p $(LOOP_SWEEP_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(LOOP_SWEEP_DIR)/region --top-module dfe_region_tb \
	  $(REGION_TB_FILES) > $(LOOP_SWEEP_DIR)/build.log 2>&1 || (tail -n 30 $(LOOP_SWEEP_DIR)/build.log; exit 1)

# A run passes only on exit code 0 and a last line of PASS (Verilator's closing lines start with "- ").
region_pass = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "dfe_region_tb: PASS" ]

region-test: $(REGION_TB)
	@$(REGION_TB) > $(LOOP_SWEEP_DIR)/default.log 2>&1; code=$$?; \
	grep -E "^region [0-9] of|^delay errors" $(LOOP_SWEEP_DIR)/default.log; \
	if [ $$code -eq 0 ] && $(call region_pass,$(LOOP_SWEEP_DIR)/default.log); then echo "region-test: PASS"; \
	else echo "region-test: FAIL ($(LOOP_SWEEP_DIR)/default.log)"; exit 1; fi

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
	cat $(foreach entry,$(LOOP_SWEEP_CHUNKS),$(LOOP_SWEEP_DIR)/$(firstword $(subst :, ,$(entry))).log) \
	  | awk "$$loop_sweep_table" || fail=1; \
	grep -h -E "^(jumps|moves).*errors" $(LOOP_SWEEP_DIR)/*.log; \
	echo "loop-sweep: $$(( $$(date +%s) - start )) s"; \
	exit $$fail
