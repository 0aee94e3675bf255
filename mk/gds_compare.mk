# Layer-by-layer GDS comparison of revisions A0 and A1, and the spare-cell map

GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
A0_GDS ?= $(FLOW_RESULTS)/6_final.gds
A1_GDS ?= build/a1/flow/results/asap7/acc_engine/base/6_final.gds
GDS_COMPARE ?= build/gds_compare
GDS_THREADS := 4

# Scheduler's first choice for killing, since a comparison of two full GDS files
# holds about 1.5 GB and runs for minutes beside the flow
GDS_RUN = bash -c 'echo 1000 > /proc/self/oom_score_adj; exec "$$@"' run $(GDS_PYTHON)

.PHONY: gds-compare gds-compare-test spare-map

gds-compare:
	@mkdir -p $(GDS_COMPARE)
	$(GDS_RUN) scripts/compare_gds.py --threads $(GDS_THREADS) $(A0_GDS) $(A1_GDS) \
		> $(GDS_COMPARE)/a0_a1.txt; status=$$?; cat $(GDS_COMPARE)/a0_a1.txt; exit $$status

# Bad inputs written from a copy of the A0 GDS: one logic cell moved by one
# site, one M3 wire added, and the file cut short
$(GDS_COMPARE)/moved.gds $(GDS_COMPARE)/m3.gds &: $(A0_GDS) tests/cases/make_gds_cases.py
	@mkdir -p $(GDS_COMPARE)
	$(GDS_RUN) tests/cases/make_gds_cases.py $(A0_GDS) --moved $(GDS_COMPARE)/moved.gds --m3 $(GDS_COMPARE)/m3.gds

$(GDS_COMPARE)/truncated.gds: $(A0_GDS)
	@mkdir -p $(GDS_COMPARE)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $@

# Each case must end with its exit status and name what it found
define gds_case
	$(GDS_RUN) scripts/compare_gds.py --threads $(GDS_THREADS) $(A0_GDS) $(2) > $(GDS_COMPARE)/$(1).txt; \
	status=$$?; tail -4 $(GDS_COMPARE)/$(1).txt; \
	test $$status = $(3) && grep -q -E '$(4)' $(GDS_COMPARE)/$(1).txt \
	|| { echo "GDS COMPARE TEST FAIL: $(1) gave status $$status"; exit 1; }
endef

gds-compare-test: $(GDS_COMPARE)/moved.gds $(GDS_COMPARE)/m3.gds $(GDS_COMPARE)/truncated.gds
	$(call gds_case,same,$(A0_GDS),0,changed from V1 up: none)
	$(call gds_case,moved,$(GDS_COMPARE)/moved.gds,1,layers below V1 changed: .*M1 drawing.*)
	grep -q 'placed instances differ (1 removed, 1 added)' $(GDS_COMPARE)/moved.txt \
		|| { echo "GDS COMPARE TEST FAIL: the moved cell was not found"; exit 1; }
	$(call gds_case,m3,$(GDS_COMPARE)/m3.gds,0,changed from V1 up: M3 drawing \(30/0\)$$)
	$(call gds_case,truncated,$(GDS_COMPARE)/truncated.gds,2,could not compare)
	@echo "GDS COMPARE TEST PASS"

# Spare-cell map from the final database, with the cells that the A1 ECO wired
# in when its list exists
SPARE_DB ?= $(FLOW_RESULTS)/6_final.odb
A1_SPARES_USED ?= build/a1/spares_used.txt

spare-map:
	$(GDS_RUN) scripts/spare_map.py $(SPARE_DB) \
		$(if $(wildcard $(A1_SPARES_USED)),--used $(A1_SPARES_USED)) \
		--rst doc/spare_cells.rst --png doc/spare_cells.png
