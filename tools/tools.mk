# Tools of the build. Other makefiles run them only through these variables.

BUILD ?= build
PYTHON ?= python3
# Macros of the design description (NAME=VALUE), given to every tool that reads the RTL
RTL_DEFINES ?=
TOOL_THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

# A stage script in the place-and-route tool: $(PNR_RUN) -log LOG SCRIPT
PNR_RUN = $(PNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# LIBRARIES
# Slow corner, all three flavours that a netlist may hold; the SRAM has its typical view only.
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_KINDS = INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
              OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
CELL_LIBS = $(foreach flavour,LVT SLVT RVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavour),$(ASAP7_KINDS))))
SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram7_128x64.lib

# SYNTHESIS

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dfe.v
SYNTH_INPUTS = tools/synth.tcl tools/tools.mk constraints/dfe_func.sdc $(DESIGN_JSON) $(RTL)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The stamp holds checksums of the inputs and is rewritten only when they
# differ, so synthesis reruns on a change of content, not of dates.
$(SYNTH_DIR)/synth.stamp: FORCE_SYNTH_STAMP
	@mkdir -p $(SYNTH_DIR)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE_SYNTH_STAMP
FORCE_SYNTH_STAMP:

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	mkdir -p $(SYNTH_DIR)
	SYNTH_DEFINES="$(RTL_DEFINES)" TOOL_THREADS=$(TOOL_THREADS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(RTL)" \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.rpt

# EQUIVALENCE
# The placed netlist against the RTL. The checker refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.

EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/flow/3_place.v
EQUIV_BUDGET ?= 3600
# Top module of the netlist; a hand-off netlist may carry the macro's own name
EQUIV_TOP ?= dfe

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top dfe $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(PYTHON) tools/eqcheck/make_job.py --netlist $(EQUIV_NETLIST) --findings $(EQUIV_DIR)/in/ref.found \
	  --job-dir $(EQUIV_DIR) --top $(EQUIV_TOP) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  --budget $(EQUIV_BUDGET) --threads $(TOOL_THREADS)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; exit $$status
