# Tools of the build. Other makefiles run them only through these variables.

BUILD ?= build
NUM_REGIONS ?= 6
TOOL_THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

# A stage script in the place-and-route tool: $(PNR_RUN) -log LOG SCRIPT
PNR_RUN = $(PNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# SYNTHESIS

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dfe.v
SYNTH_INPUTS = tools/synth.tcl constraints/dfe_func.sdc design.json $(RTL)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	NUM_REGIONS=$(NUM_REGIONS) TOOL_THREADS=$(TOOL_THREADS) SYNTH_DIR=$(SYNTH_DIR) \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
