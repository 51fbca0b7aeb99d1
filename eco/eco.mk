# REVISION 1
# Revision 1 is a metal-only change of the released layout. Its RTL, model and testbench are those of
# revision 0 with eco/revision1.patch applied to a copy in the build folder, and its layout is made from
# revision 0's final database by the stage script flow/revision1.tcl. Revision 0 builds as before.

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/revision1.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_COPIED = $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv) $(DESIGN_JSON))
ECO_LEVEL := $(DESIGN_NAME)_eco1
ECO_SIGNOFF_CONFIG := signoff/$(ECO_LEVEL).toml
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/dfe.v

# PATCHED COPY
# The copy is made again whenever the patch, a copied file or the writer of its design description changes.
.PHONY: eco1-src eco1-synth FORCE_ECO
FORCE_ECO:

$(ECO_DIR)/src.stamp: FORCE_ECO
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/$(DESIGN_JSON) --copy $(ECO_SRC) --out $@

eco1-src: $(ECO_DESIGN)

# The patched RTL, synthesized as revision 0's, is the reference of the equivalence check.
eco1-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) synth
