# Revision A1: the frozen RTL copied to build/a1/rtl with the metal-fix patches applied

A1_BUILD = build/a1
A1_PATCH = eco/a1.patch
A1_CHANGES = eco/a1_writeback_limit.patch eco/a1_fp_overflow.patch
A1_FILES = eco/a1_design.json
A1_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(A1_FILES)'))['files']))")
A1_STAMP = $(A1_BUILD)/rtl/.patched
A1_CASE_DIR = $(A1_BUILD)/cases
A1_CASES = $(A1_CASE_DIR)/.generated

.PHONY: a1-rtl a1-patch-check

# A patch must apply with no fuzz and no offset, since either means that it was
# written against other RTL than the frozen copy. Arguments: directory, patch.
define a1_apply
patch -d $(1) -p1 -F0 -N -r - --no-backup-if-mismatch -i $(CURDIR)/$(2) > $(1)/patch.log 2>&1 \
	&& ! grep -q -E 'offset|fuzz' $(1)/patch.log \
	|| { cat $(1)/patch.log; echo "A1 PATCH FAIL: $(2) does not apply cleanly to rtl/"; exit 1; }
endef

a1-rtl: $(A1_STAMP)

$(A1_STAMP): $(wildcard rtl/*.sv) $(A1_PATCH)
	rm -rf $(A1_BUILD)/rtl
	mkdir -p $(A1_BUILD)
	cp -r rtl $(A1_BUILD)/rtl
	$(call a1_apply,$(A1_BUILD),$(A1_PATCH))
	touch $@

$(A1_RTL): $(A1_STAMP) ;

# Each change alone on a fresh copy, then both in turn, which must give the combined result
a1-patch-check: $(A1_STAMP)
	rm -rf $(A1_BUILD)/check
	for patch in $(A1_CHANGES); do \
		directory=$(A1_BUILD)/check/$$(basename $$patch .patch); \
		mkdir -p $$directory && cp -r rtl $$directory/rtl || exit 1; \
		$(call a1_apply,$$directory,$$patch); \
		echo "$$patch applies alone"; \
	done
	mkdir -p $(A1_BUILD)/check/sequence
	cp -r rtl $(A1_BUILD)/check/sequence/rtl
	for patch in $(A1_CHANGES); do \
		$(call a1_apply,$(A1_BUILD)/check/sequence,$$patch); \
	done
	diff -r -x '.*' $(A1_BUILD)/check/sequence/rtl $(A1_BUILD)/rtl \
		|| { echo "A1 PATCH FAIL: the single patches in turn differ from $(A1_PATCH)"; exit 1; }
	@echo "A1 PATCH PASS"

# The model's A1 programs, in the tests/cases folder of the A1 bench's run directory
$(A1_CASES): $(wildcard model/*.py)
	mkdir -p $(A1_CASE_DIR)
	$(PYTHON) model/gen_cases.py --revision A1 --out $(A1_CASE_DIR)
	touch $@

# Revision A1's synthesis and layout, in a flow folder of their own.
# Synthesis of the patched RTL gives sign-off's reference netlist for A1. The
# layout is A0's final database with the two metal-only changes applied by
# script; the flow's final report then writes A1's netlist, parasitics and
# database, and its GDS step the A1 GDS.
A1_FLOW_WORK := $(A1_BUILD)/flow
A1_RESULTS := $(A1_FLOW_WORK)/results/asap7/acc_engine/base
A1_LOGS := $(A1_FLOW_WORK)/logs/asap7/acc_engine/base
A1_STAMPS := $(A1_FLOW_WORK)/stamps
A1_ODB := $(A1_RESULTS)/6_final.odb
A1_ORFS = MAKEFLAGS= flock $(A1_FLOW_WORK)/.lock $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(A1_FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
A1_ECO_FILES := flow/a1_ready_eco.tcl flow/a1_flag_eco.tcl flow/eco_spares.tcl flow/eco_route.py flow/eco_check_boxes.tcl flow/layer_rc.tcl

# As stage_run in mk/flow.mk, with A1's stamps: the recipe runs when the hash of
# its inputs differs from the one its last good run left.
define a1_stage_run
	@mkdir -p $(A1_STAMPS)
	@hash=$$($(call stage_hash,$(2),$(3),$(4))); \
	if [ "$$hash" = "$$(cat $(A1_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "A1 $(1): inputs unchanged"; \
	else \
	  rm -f $(A1_STAMPS)/$(1) && $(5) && echo $$hash > $(A1_STAMPS)/$(1); \
	fi
endef

.PHONY: a1-synth a1-layout a1

a1-synth: $(A1_STAMP)
	$(call a1_stage_run,synth,$(A1_RTL),$(SYNTH_SETTINGS),,\
	  $(A1_ORFS) ACC_RTL='$(addprefix $(CURDIR)/,$(A1_RTL))' clean_synth && \
	  $(A1_ORFS) ACC_RTL='$(addprefix $(CURDIR)/,$(A1_RTL))' do-yosys-canonicalize do-yosys && \
	  cp $(A1_RESULTS)/1_2_yosys.v $(A1_RESULTS)/1_synth.v)

# Each change reads the database that the one before it wrote; both start from
# A0's final database and its constraints, copied in under the names that the
# flow's final report reads.
a1-layout: final
	$(call a1_stage_run,layout,$(A1_ECO_FILES) $(FINAL_ODB),,$(FLOW_STAMPS)/final,\
	  rm -rf $(A1_RESULTS)/6_* $(A1_RESULTS)/a1_* $(A1_RESULTS)/a0_final.odb $(A1_LOGS)/6_* && \
	  mkdir -p $(A1_RESULTS) && \
	  cp $(FINAL_ODB) $(A1_RESULTS)/a0_final.odb && \
	  for name in 5_route 6_1_fill 6_final; do cp $(FLOW_RESULTS)/6_final.sdc $(A1_RESULTS)/$$name.sdc || exit 1; done && \
	  $(A1_ORFS) run RUN_SCRIPT=flow/a1_ready_eco.tcl RUN_LOG_NAME_STEM=6_a1_ready ECO_INPUT=a0_final.odb ECO_OUTPUT=a1_ready.odb && \
	  $(A1_ORFS) run RUN_SCRIPT=flow/a1_flag_eco.tcl RUN_LOG_NAME_STEM=6_a1_flag ECO_INPUT=a1_ready.odb ECO_OUTPUT=6_1_fill.odb && \
	  $(A1_ORFS) do-6_report && $(A1_ORFS) do-gds)
	@echo "A1 final database: $(A1_ODB)"

a1: a1-synth a1-layout

# A1's own targets: spare cells used per change, the used list for the map, and
# the GDS comparison with A0 (no layer below V1 may change)
A1_GDS := $(A1_RESULTS)/6_final.gds
.PHONY: a1-checks a1-checks-test a1-own-checks

a1-checks:
	$(PYTHON) scripts/check_a1.py $(A1_LOGS)/6_a1_ready.log $(A1_LOGS)/6_a1_flag.log --used $(A1_BUILD)/spares_used.txt
	$(MAKE) --no-print-directory gds-compare A1_GDS=$(A1_GDS) GDS_COMPARE=$(A1_BUILD)/gds_compare

# The spare count's bad inputs: a change over 30 cells, and a log without its line
a1-checks-test:
	$(PYTHON) scripts/check_a1.py tests/cases/a1_ready_ok.log tests/cases/a1_flag_ok.log
	! $(PYTHON) scripts/check_a1.py tests/cases/a1_ready_over_limit.log tests/cases/a1_flag_ok.log
	! $(PYTHON) scripts/check_a1.py tests/cases/a1_ready_ok.log tests/cases/a1_flag_no_line.log
	@echo "A1 CHECK TEST PASS"

# Our own checks on A1's final database, each run even when another fails
a1-own-checks:
	$(MAKE) --no-print-directory -k a1-checks a1-checks-test layout-checks scan-shift reset-x-netlist idle-power \
		LAYOUT_ODB=$(A1_ODB) LAYOUT_DIR=$(A1_BUILD)/own/layout SCAN_ODB=$(A1_ODB) RESET_ODB=$(A1_ODB) \
		FINAL_ODB=$(A1_ODB) POWER_CONFIG=signoff/acc_engine_a1.toml OWN_SIM_BUILD=$(A1_BUILD)/own/sim

# A reading of both changes before their routing: the ECO scripts on A0's
# clock-tree database with ECO_PROBE, which connects the changes and routes
# nothing, then flow/a1_probe.tcl with placement parasitics (slew on the nets
# of the used spares, hold and setup at the spare flops). Estimates for judging
# a change in minutes instead of the hour of make a1-layout; no sign-off figure.
A1_PROBE_WORK := $(A1_BUILD)/probe
A1_PROBE_RESULTS := $(A1_PROBE_WORK)/results/asap7/acc_engine/base
A1_PROBE_ORFS = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(A1_PROBE_WORK) NUM_CORES=1 DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_PROBE=1
.PHONY: a1-probe

a1-probe: cts
	rm -rf $(A1_PROBE_WORK)
	mkdir -p $(A1_PROBE_RESULTS)
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(A1_PROBE_RESULTS)/
	$(A1_PROBE_ORFS) run RUN_SCRIPT=flow/a1_ready_eco.tcl RUN_LOG_NAME_STEM=a1_probe_ready ECO_INPUT=4_cts.odb ECO_OUTPUT=a1_probe_ready.odb
	$(A1_PROBE_ORFS) run RUN_SCRIPT=flow/a1_flag_eco.tcl RUN_LOG_NAME_STEM=a1_probe_flag ECO_INPUT=a1_probe_ready.odb ECO_OUTPUT=a1_probe.odb
	$(A1_PROBE_ORFS) run RUN_SCRIPT=flow/a1_probe.tcl RUN_LOG_NAME_STEM=a1_probe
	grep -h 'FLW-10[0-9][0-9]' $(A1_PROBE_WORK)/logs/asap7/acc_engine/base/a1_probe_*.log
	grep -h -A1000 'a1 probe:' $(A1_PROBE_WORK)/logs/asap7/acc_engine/base/a1_probe.log | grep -E 'a1 probe|VIOLATED|MET' | head -80
