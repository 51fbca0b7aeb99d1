# ROUTE CONGESTION MAPS
# The first global route of the clock tree database at a given reserve, drawn with the overflow that the
# router reports. The pictures of runs/route_congestion.rst are made by this rule:
#   make congestion-map CONGESTION_NAME=reserve CONGESTION_ADJUST="M2 0.25 M3 0.2 M4-M7 0.0"
#   make congestion-map CONGESTION_NAME=uniform CONGESTION_ADJUST="M2-M7 0.25"
CONGESTION_NAME ?= reserve
CONGESTION_ADJUST ?= M2 0.25 M3 0.2 M4-M7 0.0
CONGESTION_DIR := $(BUILD)/congestion

.PHONY: congestion-map
congestion-map: $(FLOW_DIR)/4_cts.odb
	@mkdir -p $(CONGESTION_DIR)
	CONGESTION_DB=$(FLOW_DIR)/4_cts.odb CONGESTION_OUT=$(CONGESTION_DIR)/$(CONGESTION_NAME) \
	  CONGESTION_ADJUST="$(CONGESTION_ADJUST)" $(PNR_RUN) scripts/route_congestion.tcl \
	  > $(CONGESTION_DIR)/$(CONGESTION_NAME).log 2>&1 || { tail -20 $(CONGESTION_DIR)/$(CONGESTION_NAME).log; exit 1; }
	grep "^global route at" $(CONGESTION_DIR)/$(CONGESTION_NAME).log
	if [ "$$(cat $(CONGESTION_DIR)/$(CONGESTION_NAME).overflow)" = 0 ]; then report=--no-overflow; \
	else report="--report $(CONGESTION_DIR)/$(CONGESTION_NAME).rpt"; fi; \
	$(PYTHON) scripts/congestion_map.py --guides $(CONGESTION_DIR)/$(CONGESTION_NAME).guide $$report \
	  --die $$(awk '/^DIEAREA/ {printf "%g,%g", $$7 / 1000, $$8 / 1000}' $(FLOW_DIR)/3_place.def) \
	  --adjust "$(CONGESTION_ADJUST)" --columns $(FLOW_DIR)/slices.tsv --png runs/route_congestion_$(CONGESTION_NAME).png
