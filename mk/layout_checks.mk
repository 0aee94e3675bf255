# Layout figures that the sign-off command does not measure, at three corners

LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_SPEF ?= $(wildcard $(basename $(LAYOUT_ODB)).spef)
LAYOUT_DIR ?= build/own/layout
LAYOUT_CORNERS := SS TT FF
LAYOUT_THREADS := 2

# Liberty lists as the flow resolves them for our settings, so that all three
# threshold flavours and the macros' views are read at each corner
LAYOUT_FLOW_VARIABLES := WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS PLATFORM_DIR
LAYOUT_PRINT = MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) $(addprefix print-,$(LAYOUT_FLOW_VARIABLES))

.PHONY: layout-checks

layout-checks:
	@test -f $(LAYOUT_ODB) || { echo "layout-checks: no database at $(LAYOUT_ODB)"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	@rm -f $(LAYOUT_DIR)/layout_*.json
	@$(LAYOUT_PRINT) | sed -E "s/^([A-Z_]+): (.*)$$/export \1='\2'/" > $(LAYOUT_DIR)/flow_variables.sh
	@set -e; . $(LAYOUT_DIR)/flow_variables.sh; \
	for corner in $(LAYOUT_CORNERS); do \
	  echo "layout-checks: measuring $(LAYOUT_ODB) at $$corner"; \
	  LAYOUT_CORNER=$$corner LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(LAYOUT_SPEF) \
	  LAYOUT_JSON=$(LAYOUT_DIR)/layout_$$corner.json \
	  openroad -exit -no_init -threads $(LAYOUT_THREADS) flow/measure_layout.tcl > $(LAYOUT_DIR)/measure_$$corner.log 2>&1 || \
	  { grep -v WARNING $(LAYOUT_DIR)/measure_$$corner.log | tail -20; exit 1; }; \
	done
	$(PYTHON) scripts/check_layout.py $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/layout_$(corner).json)
