# Unit test of the accumulate lane, with four and with three lanes

PYTHON ?= python3

LANE_BUILD = build/lane
LANE_VECTORS = tests/cases/lane_vectors.hex
LANE_RTL = rtl/acc_pkg.sv rtl/acc_lane.sv rtl/acc_lane_fp_add.sv
LANE_BENCH = tb/acc_lane_tb.sv tb/acc_clock_gate_model.sv

.PHONY: lane-test

lane-test:
	mkdir -p $(LANE_BUILD)
	$(PYTHON) model/gen_lane_cases.py $(LANE_VECTORS)
	@for lanes in 4 3; do \
		obj=$(LANE_BUILD)/sim$$lanes; \
		verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-PINMISSING -GLANES=$$lanes \
			--top-module acc_lane_tb -Mdir $$obj $(LANE_BENCH) $(LANE_RTL) \
			> $$obj.build.log 2>&1 || { tail -n 30 $$obj.build.log; exit 1; }; \
		$$obj/Vacc_lane_tb +vectors=$(LANE_VECTORS) +verilator+rand+reset+2 +verilator+seed+$$lanes \
			> $$obj.log 2>&1; \
		cat $$obj.log; \
		grep -q '^acc_lane_tb PASS' $$obj.log || exit 1; \
	done
