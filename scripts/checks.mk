# OWN CHECKS
# Checks that sign-off does not make, on the latest layout. They read the flow's results and never
# rebuild them, so a missing netlist or DEF stops the check instead of starting a layout run.

-include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/flow/6_final.v) $(BUILD)/flow/3_place.v)
CHECK_DEF ?= $(BUILD)/flow/6_final.def
CHECK_SLOTS ?= $(BUILD)/flow/slices.tsv
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
SLVT_MAX_PCT := 28
IDLE_POWER_MAX_PCT := 15

.PHONY: checks check-cases check-scan check-scan-case check-reset-x check-reset-x-case \
  check-vt-share check-vt-share-case check-utilization check-utilization-case check-slices-routed \
  check-idle-power check-idle-power-case

checks: check-scan check-reset-x check-vt-share check-utilization check-slices-routed check-idle-power check-spares \
  check-floorplan-routed
check-cases: check-scan-case check-reset-x-case check-vt-share-case check-utilization-case check-idle-power-case \
  check-endpoints-case check-spares-case check-floorplan-routed-case

# $(call need,FILES): every file must exist
need = for file in $(1); do test -f $$file || { echo "missing: $$file"; exit 1; }; done

# $(call expect_failure,NAME,COMMAND,WORD): COMMAND must fail and print WORD
define expect_failure
	@if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed, but the case must fail"; tail -5 $(CHECKS_DIR)/$(1).log; exit 1; \
	elif ! grep -q "$(3)" $(CHECKS_DIR)/$(1).log; then \
	  echo "$(1): failed without '$(3)'"; tail -5 $(CHECKS_DIR)/$(1).log; exit 1; \
	else echo "$(1): refused as expected: $$(grep -m1 "$(3)" $(CHECKS_DIR)/$(1).log)"; fi
endef

# FLOORPLAN AND CHAIN RULES ON THE ROUTED LAYOUT
# The tree stage restitches the chains, so the rules of the placed layout are held on the final DEF too:
# outline, halos, pins, layers, nine chains with every functional flop, spare flops off them.
.PHONY: check-floorplan-routed check-floorplan-routed-case
FLOORPLAN_ROUTED = $(PYTHON) scripts/check_floorplan.py $(addprefix --settings ,$(FLOW_SETTINGS)) --netlist $(SYNTH_NETLIST) \
  --frozen-outline --routed
check-floorplan-routed:
	@$(call need,$(CHECK_DEF) $(SYNTH_NETLIST))
	$(FLOORPLAN_ROUTED) --def $(CHECK_DEF)

# The final DEF with a spare flop's scan input moved onto a chain link
check-floorplan-routed-case:
	@$(call need,$(CHECK_DEF) $(SYNTH_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/routed_chain_spare.py --def $(CHECK_DEF) --out $(CHECKS_DIR)/routed_chain_spare.def
	$(call expect_failure,floorplan_routed_case,$(FLOORPLAN_ROUTED) --def $(CHECKS_DIR)/routed_chain_spare.def,^scan: chain)

# SPARE CELLS
# Count, area and places of the spare cells, held to the count that the flow settings ask for. For a
# metal-only revision, SPARE_EDITS names its edits, and the report lists the spares used and free.
SPARE_EDITS ?=
SPARE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
.PHONY: check-spares check-spares-case
check-spares:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_report.py --def $(CHECK_DEF) --lef $(SPARE_LEF) --settings flow/settings.tcl \
	  $(if $(SPARE_EDITS),--edits $(SPARE_EDITS)) | tee $(CHECKS_DIR)/spares.txt; exit $${PIPESTATUS[0]}

# The rule case of the floorplan check has no spare cells.
check-spares-case:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,spares_case,$(PYTHON) scripts/spare_report.py --def tests/cases/good_floorplan.def --lef $(SPARE_LEF) --settings flow/settings.tcl,the flow settings ask for)

# ENDPOINT CHECK OF THE LAYOUT STAGES
# A spare flop whose clock is not tied must fail the stage check that accepts tied spares.
.PHONY: check-endpoints-case
check-endpoints-case:
	@$(call need,$(BUILD)/flow/3_place.odb)
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,endpoints_case,$(PNR_RUN) tests/cases/check_endpoints_spare.tcl,unclocked registers or loops)

# CELL MODELS
# The kit ships its Verilog models in RVT only, so the copy renames them for each flavour a netlist uses.
$(CHECK_CELLS): $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v) $(KIT_VERILOG)/empty.v
	@mkdir -p $(dir $@)
	for flavour in L SL; do \
	  for file in $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; \
	  done; \
	done > $@

# SCAN SHIFT
# The chain lengths come from tracing the netlist. The testbench then shifts a pattern through each chain.
SCAN_DIR := $(CHECKS_DIR)/scan

# $(call scan_run,NETLIST,DIR)
define scan_run
	@mkdir -p $(2)
	$(PYTHON) scripts/scan_chains.py --netlist $(1) --args $(2)/chains.args
	printf "%s\n" $(abspath $(CHECK_CELLS) models/fakeram7_128x64.sv $(1) tests/scan/dfe_scan_tb.sv) \
	  "-f $(abspath $(2)/chains.args)" > $(2)/files.f
	$(call check_sim,$(2),dfe_scan_tb); status=$$?; \
	  grep -E "^chain|SCAN" $(2)/sim.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(2)/sim.log
endef

check-scan: $(CHECK_CELLS)
	@$(call need,$(CHECK_NETLIST))
	@echo "netlist: $(CHECK_NETLIST)"
	$(call scan_run,$(CHECK_NETLIST),$(SCAN_DIR))

# One flop of chain 8 has its scan enable tied low, so the chain loads D in its place. In the second
# case the scan input of another is tied low, which cuts the chain before the simulation starts. In the
# third a spare flop has its scan enable on scan_en, so it is no longer a tied-off spare.
check-scan-case: $(CHECK_CELLS)
	@$(call need,$(CHECK_NETLIST))
	@mkdir -p $(SCAN_DIR)/case
	sed -f tests/cases/check_scan_se_tied.sed $(CHECK_NETLIST) > $(SCAN_DIR)/case/se_tied.v
	@! cmp -s $(CHECK_NETLIST) $(SCAN_DIR)/case/se_tied.v || { echo "the case changed nothing"; exit 1; }
	$(call expect_failure,scan_case,$(MAKE) --no-print-directory scan-case-run,SCAN FAIL chain)

	sed -f tests/cases/check_scan_si_open.sed $(CHECK_NETLIST) > $(SCAN_DIR)/case/si_open.v
	@! cmp -s $(CHECK_NETLIST) $(SCAN_DIR)/case/si_open.v || { echo "the case changed nothing"; exit 1; }
	$(call expect_failure,scan_case_open,$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_DIR)/case/si_open.v,has no driver)

	sed -f tests/cases/check_scan_spare_untied.sed $(CHECK_NETLIST) > $(SCAN_DIR)/case/spare_untied.v
	@! cmp -s $(CHECK_NETLIST) $(SCAN_DIR)/case/spare_untied.v || { echo "the case changed nothing"; exit 1; }
	$(call expect_failure,scan_case_spare,$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_DIR)/case/spare_untied.v,scan flops on no chain)

.PHONY: scan-case-run
scan-case-run:
	$(call scan_run,$(SCAN_DIR)/case/se_tied.v,$(SCAN_DIR)/case)

# RESET FROM X
RESET_DIR := $(CHECKS_DIR)/reset_x
RESET_RTL = $(RTL) models/fakeram7_128x64.sv tb/dfe_kit_cells.sv scripts/reset_x.sv

# $(call reset_run,DIR,FILES)
define reset_run
	@mkdir -p $(1)
	printf "%s\n" $(abspath $(2)) > $(1)/files.f
	$(call check_sim,$(1),reset_x_tb); status=$$?; \
	  grep -E "released|checked|RESET" $(1)/sim.log | head -12; \
	  [ $$status -eq 0 ] && grep -q "^RESET PASS" $(1)/sim.log
endef

check-reset-x: $(CHECK_CELLS)
	@$(call need,$(CHECK_NETLIST))
	@echo "== RTL"
	$(call reset_run,$(RESET_DIR)/rtl,$(RESET_RTL))
	@echo "== netlist $(CHECK_NETLIST)"
	$(call reset_run,$(RESET_DIR)/netlist,$(CHECK_CELLS) models/fakeram7_128x64.sv $(CHECK_NETLIST) scripts/reset_x.sv)

# The output stage without the reset of dec_sample, taken from the RTL of the build (a patched copy for dfe_c)
check-reset-x-case:
	@mkdir -p $(RESET_DIR)/case
	patch -s -o - $(filter %/dfe_output.sv,$(RESET_RTL)) tests/cases/check_reset_x_output.patch > $(RESET_DIR)/case/dfe_output.sv
	$(call expect_failure,reset_x_case,$(MAKE) --no-print-directory reset-x-case-run,RESET FAIL)

.PHONY: reset-x-case-run
reset-x-case-run:
	$(call reset_run,$(RESET_DIR)/case,$(patsubst %/dfe_output.sv,$(RESET_DIR)/case/dfe_output.sv,$(RESET_RTL)))

# ROUTED LAYOUT FIGURES
check-vt-share:
	@$(call need,$(CHECK_DEF))
	$(PYTHON) scripts/vt_share.py --def $(CHECK_DEF) --max-slvt-pct $(SLVT_MAX_PCT) --macro fakeram7_128x64

check-vt-share-case:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,vt_share_case,$(PYTHON) scripts/vt_share.py --def tests/cases/check_vt_slvt.def \
	  --max-slvt-pct $(SLVT_MAX_PCT) --macro fakeram7_128x64,FAIL: SLVT share)

check-utilization:
	@$(call need,$(CHECK_DEF))
	$(PYTHON) scripts/utilization.py --def $(CHECK_DEF) --settings flow/settings.tcl

check-utilization-case:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/utilization.py --def tests/cases/check_vt_slvt.def --settings flow/settings.tcl
	$(call expect_failure,utilization_case,$(PYTHON) scripts/utilization.py \
	  --def tests/cases/check_utilization_gap.def --settings flow/settings.tcl,empty sites)

check-slices-routed:
	@$(call need,$(CHECK_DEF) $(CHECK_SLOTS))
	$(PYTHON) scripts/slice_check.py --def $(CHECK_DEF) --slots $(CHECK_SLOTS) --settings flow/settings.tcl

# IDLE POWER
# The workload run of the testbench on the layout's netlist, its activity cut into the full-load and idle
# windows that the run prints, and the power of each window at the typical corner. The layout's files are
# copied first, since the flow may write new ones during the run.
POWER_DIR ?= $(CHECKS_DIR)/idle_power
POWER_STAGE ?= $(if $(wildcard $(BUILD)/flow/6_final.def),6_final,3_place)
POWER_LAYOUT := $(POWER_DIR)/layout
# A revision's own model and testbench stand in BENCH_TB_DIR.
BENCH_TB_DIR ?= tb
POWER_FILES = $(CHECK_CELLS) models/fakeram7_128x64.sv $(POWER_LAYOUT)/$(POWER_STAGE).v $(BENCH_TB_DIR)/dfe_model.sv \
  $(BENCH_TB_DIR)/dfe_tb.sv scripts/idle_power.sv

# $(call idle_power_ratio,MORE)
define idle_power_ratio
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/idle_power.py --log $(POWER_DIR)/sim.log \
	  --vcd $(POWER_DIR)/workload.vcd --out $(POWER_DIR) --netlist $(POWER_LAYOUT)/$(POWER_STAGE).v \
	  --def $(POWER_LAYOUT)/$(POWER_STAGE).def $(if $(filter 6_final,$(POWER_STAGE)),--spef $(POWER_LAYOUT)/$(POWER_STAGE).spef) \
	  --sdc constraints/dfe_func.sdc --max-pct $(IDLE_POWER_MAX_PCT) $(1)
endef

check-idle-power: $(CHECK_CELLS)
	@$(call need,$(addprefix $(BUILD)/flow/$(POWER_STAGE),.v .def $(if $(filter 6_final,$(POWER_STAGE)),.spef)))
	@mkdir -p $(POWER_LAYOUT)
	cp $(addprefix $(BUILD)/flow/$(POWER_STAGE),.v .def $(if $(filter 6_final,$(POWER_STAGE)),.spef)) $(POWER_LAYOUT)/
	printf "%s\n" $(abspath $(POWER_FILES)) > $(POWER_DIR)/files.f
	$(call check_sim,$(POWER_DIR),dfe_tb,--top idle_power_dump +test=workload +period_ns=$(CORE_PERIOD_NS) \
	  +vcd=$(abspath $(POWER_DIR))/workload.vcd) || { tail -5 $(POWER_DIR)/sim.log; exit 1; }
	grep "^FIGURE" $(POWER_DIR)/sim.log
	$(call idle_power_ratio)

# The idle window of the last check-idle-power run with every core_clk tree net toggling
check-idle-power-case:
	@$(call need,$(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd)
	$(PYTHON) tests/cases/check_idle_power_clocks.py --vcd $(POWER_DIR)/idle.vcd --out $(POWER_DIR)/idle_clocks.vcd
	$(call expect_failure,idle_power_case,$(call idle_power_ratio,--idle-vcd $(abspath $(POWER_DIR))/idle_clocks.vcd),FAIL: idle power)

# POWER BREAKDOWN
# The full-load window of the last check-idle-power run by unit, register group and clock gate. It reads
# the check's layout copy, parasitics and activity through the check's own script, and fails where its
# totals differ from the check's by more than 0.01 mW.
.PHONY: power-breakdown power-breakdown-case
POWER_BREAKDOWN = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/power_breakdown.py --power-dir $(POWER_DIR) \
  --sdc constraints/dfe_func.sdc --design $(DESIGN_NAME)

power-breakdown:
	@$(call need,$(addprefix $(POWER_DIR)/,sim.log full.vcd full.log full.rpt.json))
	$(POWER_BREAKDOWN)

# The per-instance report of the last power-breakdown run, cut off after 20000 lines
power-breakdown-case:
	@$(call need,$(POWER_DIR)/breakdown.instances.tsv)
	head -n 20000 $(POWER_DIR)/breakdown.instances.tsv > $(POWER_DIR)/breakdown_cut.tsv
	$(call expect_failure,power_breakdown_case,$(POWER_BREAKDOWN) --instances $(POWER_DIR)/breakdown_cut.tsv \
	  --out $(POWER_DIR)/breakdown_case,was cut off)
