# Scan shift, four-state reset and idle power checks of our own, outside CI

PYTHON ?= python3
SIGNOFF ?= signoff
OWN_SIM_BUILD = build/own/sim
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_ODB ?= $(FINAL_ODB)
RESET_ODB ?= $(FINAL_ODB)
POWER_CORES ?= 3
POWER_CONFIG ?= signoff/acc_engine.toml

.PHONY: scan-shift reset-x reset-x-rtl reset-x-netlist idle-power

# Icarus on the netlist written from the database, about four minutes
scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_ODB) --build $(OWN_SIM_BUILD)/scan

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(PYTHON) tb/reset_x/reset_x.py --build $(OWN_SIM_BUILD)/reset_x/rtl

reset-x-netlist:
	$(PYTHON) tb/reset_x/reset_x.py --odb $(RESET_ODB) --build $(OWN_SIM_BUILD)/reset_x/netlist

# The sign-off command measures both windows on the routed database of the
# revision that POWER_CONFIG names
idle-power:
	@test -f $(FINAL_ODB) || { echo "IDLE POWER FAIL: missing database $(FINAL_ODB)"; exit 1; }
	rm -f $(OWN_SIM_BUILD)/power/workload/report.json $(OWN_SIM_BUILD)/power/idle/report.json
	-$(SIGNOFF) run $(POWER_CONFIG) --only power --out $(OWN_SIM_BUILD)/power/workload -j $(POWER_CORES)
	-$(SIGNOFF) run $(POWER_CONFIG) --only power -D power_run=idle --out $(OWN_SIM_BUILD)/power/idle -j $(POWER_CORES)
	$(PYTHON) scripts/check_idle_power.py $(OWN_SIM_BUILD)/power/workload/report.json $(OWN_SIM_BUILD)/power/idle/report.json
