# Physical flow of acc_engine through global placement, on OpenROAD-flow-scripts

FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/acc_engine/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/acc_engine/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/acc_engine/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FLOW_CORES := 8

# The platform assigns DONT_USE_CELLS outright, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# One flow run at a time on this machine
# The flow's own make runs alone, outside any jobserver of ours, because some of
# its targets are not safe to run side by side.
ORFS = MAKEFLAGS= flock $(FLOW_WORK)/.lock $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL := $(or $(ACC_RTL),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# Inputs of each stage: files, and the config.mk settings that the stage reads
SYNTH_FILES := $(FLOW_RTL)
SYNTH_SETTINGS := PLATFORM|DESIGN_NAME|ACC_RTL|VERILOG_FILES|SYNTH_[A-Z_]*|ACC_MACROS|ADDITIONAL_[A-Z]*|CORNER|ASAP7_USE_VT|ADDER_MAP_FILE|ABC_[A-Z_]*
FLOORPLAN_FILES := $(FLOW_SDC) flow/before_floorplan.tcl flow/plan.tcl flow/pins.tcl flow/macros.tcl flow/scan_common.tcl flow/scan_swap.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/after_pdn.tcl flow/layer_rc.tcl
FLOORPLAN_SETTINGS := SDC_FILE|ACC_[A-Z_]*|CORNERS|DIE_AREA|[A-Z]*_LIB_FILES|LAYER_PARASITICS_FILE|CORE_[A-Z_]*|FOOTPRINT_TCL|MACRO_[A-Z_]*|[A-Z_]*FLOORPLAN_TCL|TAPCELL_TCL|[A-Z_]*PDN_TCL|M[A-Z]*_ROUTING_LAYER
PLACE_FILES := flow/after_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/before_resize.tcl flow/place_repair.tcl
CHECK_FILES := flow/check_place.tcl $(FLOW_SDC)
PLACE_SETTINGS := PLACE_[A-Z_]*|GPL_[A-Z_]*|[A-Z_]*PLACE_TCL|[A-Z_]*RESIZE_TCL|SLEW_MARGIN|CAP_MARGIN

# Hash of the stage's files, its settings, the stage before it and the tools
stage_hash = { cat $(1); grep -E '^export ($(2)) ' flow/config.mk; cat $(3) 2>/dev/null; \
	echo '$(FLOW_DONT_USE) $(FLOW_CORES)'; yosys -V; openroad -version; } | sha256sum | cut -c1-64

# Run the stage's recipe only when its hash differs from the stamp left by its last good run
define stage_run
	@mkdir -p $(FLOW_STAMPS) $(FLOW_WORK)
	@hash=$$($(call stage_hash,$(2),$(3),$(4))); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && $(5) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place check-floorplan

synth:
	$(call stage_run,synth,$(SYNTH_FILES),$(SYNTH_SETTINGS),,\
	  $(ORFS) clean_synth && $(ORFS) do-yosys-canonicalize do-yosys && \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v && \
	  python3 flow/module_cells.py $(FLOW_REPORTS)/synth_stat.txt > $(FLOW_REPORTS)/synth_modules.txt && \
	  cat $(FLOW_REPORTS)/synth_modules.txt)

# The SDC is copied in beside the netlist here, so a change to it restarts the floorplan, not synthesis.
floorplan: synth
	$(call stage_run,floorplan,$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS),$(FLOW_STAMPS)/synth,\
	  $(ORFS) clean_floorplan && cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan)

# The placed database is checked against each mode's constraints as a step of
# its own, so a change to the checks does not place the design again
place: floorplan
	$(call stage_run,place,$(PLACE_FILES),$(PLACE_SETTINGS),$(FLOW_STAMPS)/floorplan,\
	  $(ORFS) clean_place && $(ORFS) do-place)
	$(call stage_run,place_check,$(CHECK_FILES),ACC_MODE,$(FLOW_STAMPS)/place,\
	  ACC_MODE=func $(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_7_check_func && \
	  ACC_MODE=shift $(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_7_check_shift)
	@echo "placed database: $(PLACED_ODB)"

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=flow/describe_floorplan.tcl RUN_LOG_NAME_STEM=3_8_describe
	python3 scripts/check_floorplan.py $(FLOW_REPORTS)/floorplan.json

# Clock tree, routing and the final database
CTS_FILES := flow/clock_tree.tcl flow/after_clock_tree.tcl flow/clock_pads.tcl
CTS_SETTINGS := CTS_[A-Z_]*|[A-Z_]*CTS_TCL|SKIP_CTS_REPAIR_TIMING|[A-Z]*_SLACK_MARGIN|TNS_END_PERCENT
GRT_FILES := flow/layer_rc.tcl flow/before_global_route.tcl flow/clock_rebalance.tcl flow/clock_pads.tcl
GRT_SETTINGS := [A-Z_]*GLOBAL_ROUTE[A-Z_]*|SKIP_INCREMENTAL_REPAIR|ROUTING_LAYER_ADJUSTMENT|SLEW_MARGIN|CAP_MARGIN
ROUTE_FILES := flow/layer_rc.tcl
ROUTE_SETTINGS := [A-Z_]*DETAIL_ROUTE[A-Z_]*|DETAILED_ROUTE_[A-Z_]*|SKIP_ANTENNA_REPAIR_POST_DRT
ECO_FILES := flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_check.tcl flow/layer_rc.tcl \
	flow/eco_size.tcl flow/eco_size_route.tcl flow/eco_spares.tcl flow/eco_route.py flow/eco_check_boxes.tcl
ECO_SETTINGS := [A-Z]*_SLACK_MARGIN|FILL_CELLS|ECO_SIZING
FINAL_FILES := flow/layer_rc.tcl
FINAL_SETTINGS := [A-Z_]*FINAL[A-Z_]*|GDS_[A-Z_]*|USE_FILL|SKIP_REPORT_METRICS
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
ROUTE_CORES := $(shell sed -n 's/^export DETAILED_ROUTE_THREADS = //p' flow/config.mk)

.PHONY: cts grt route eco final

cts: place
	$(call stage_run,cts,$(CTS_FILES),$(CTS_SETTINGS),$(FLOW_STAMPS)/place,\
	  $(ORFS) clean_cts && $(ORFS) do-cts)

grt: cts
	$(call stage_run,grt,$(GRT_FILES),$(GRT_SETTINGS),$(FLOW_STAMPS)/cts,\
	  $(ORFS) clean_route && $(ORFS) do-5_1_grt)

route: grt
	$(call stage_run,route,$(ROUTE_FILES),$(ROUTE_SETTINGS),$(FLOW_STAMPS)/grt,\
	  rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* && \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route && \
	  mv $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_drt.odb)

# Timing ECO on the routed database: flavour swaps, which keep every wire; with
# ECO_SIZING = 1 in flow/config.mk, then sizing for what the swaps leave of
# setup and slew, with only the sized cells' nets routed again (eco_size_route.tcl,
# the router in a scratch session that holds every other wire); then fill.
ECO_SIZE := $(shell sed -n 's/^export ECO_SIZING = //p' flow/config.mk)
eco: route
	$(call stage_run,eco,$(ECO_FILES),$(ECO_SETTINGS),$(FLOW_STAMPS)/route,\
	  rm -rf $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/eco_size && \
	  $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  $(ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  { test "$(ECO_SIZE)" != 1 || { \
	    $(ORFS) run RUN_SCRIPT=flow/eco_size.tcl RUN_LOG_NAME_STEM=5_4_eco_size && \
	    $(ORFS) run RUN_SCRIPT=flow/eco_size_route.tcl RUN_LOG_NAME_STEM=5_4_eco_size_route; }; } && \
	  test -f $(FLOW_RESULTS)/5_2_route.odb && \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

# The ECO check refuses a change of drive strength on the routed database
.PHONY: eco-check-test
eco-check-test: eco
	$(ORFS) run RUN_SCRIPT=tests/cases/eco_check_bad.tcl RUN_LOG_NAME_STEM=5_5_eco_check_test

# The GDS is written by the flow's do- target, because its plain target follows file
# dates back to placement and, in a fresh checkout, placed the design again.
final: eco
	$(call stage_run,final,$(FINAL_FILES),$(FINAL_SETTINGS),$(FLOW_STAMPS)/eco,\
	  $(ORFS) clean_finish && $(ORFS) do-finish && $(ORFS) do-gds)
	@echo "final database: $(FINAL_ODB)"
