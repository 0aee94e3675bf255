# Top-level testbench of acc_engine: programs from the reference model, then every run

PYTHON ?= python3
REVISION ?= A0

BENCH_BUILD = build/bench
BENCH_BINARY = $(BENCH_BUILD)/obj/Vacc_engine_tb
BENCH_PERIOD_NS = 1.142
BENCH_RTL = rtl/acc_pkg.sv $(filter-out rtl/acc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tb/models/*.v))
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(sort $(wildcard tb/acc_tb_*.sv)) tb/acc_engine_tb.sv
BENCH_CASES = $(sort $(wildcard tests/cases/*.hex))
BENCH_RUN = $(BENCH_BINARY)

# REVISION=A1 builds the patched copy and runs it on the model's A1 programs,
# which the bench reads from the folder that +cases names.
ifeq ($(REVISION),A1)
BENCH_BUILD = $(A1_BUILD)/bench
BENCH_RTL = $(A1_RTL)
BENCH_CASES = $(A1_CASES)
BENCH_RUN = $(BENCH_BINARY) +cases=$(A1_CASE_DIR)
else ifneq ($(REVISION),A0)
$(error REVISION must be A0 or A1)
endif

# One run a word, its plusargs joined by commas
BENCH_RUNS = test=workload test=idle test=misses test=dependents test=types test=errors test=registers \
	test=resets test=flush test=protocol test=random,seed=1 test=random,seed=2 test=writeback_limit \
	test=overflow_flag

.PHONY: cases bench

cases:
	$(PYTHON) model/gen_cases.py

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@test -f "$(BENCH_CELLS)" || { echo "missing the kit's cell models: $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
		--top-module acc_engine_tb -Mdir $(BENCH_BUILD)/obj \
		$(BENCH_RTL) $(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS and it printed no BENCH FAIL.
bench: $(BENCH_BINARY) $(BENCH_CASES)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/$$(echo $$run | tr '=,' '_-').log; \
		start=$$(date +%s%N); \
		$(BENCH_RUN) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); printf '%-24s pass  %6d ms\n' $$run $$milliseconds; \
		else \
			failed=$$((failed + 1)); printf '%-24s FAIL  %6d ms  %s\n' $$run $$milliseconds "$$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
		fi; \
		grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
