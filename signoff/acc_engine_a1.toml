# Sign-off configuration of acc_engine, revision A1: the routed A0 database with
# two metal-only changes (ingress ready at six write-backs, the sticky FP overflow
# flag in STATUS bit 3), built by `make a1`
include = ["signoff/acc_engine.limits.toml", "signoff/acc_engine.common.toml"]
design = "eco/a1_design.json"
patience = 4

[vars]
power_run = "workload"

[files]
synth = "build/a1/flow/results/asap7/acc_engine/base/1_synth.v"
odb = "build/a1/flow/results/asap7/acc_engine/base/6_final.odb"
gds = "build/a1/flow/results/asap7/acc_engine/base/6_final.gds"

# A metal-only stepping: against A0's final database, no cell moves, none is
# added or removed, the cells and fill are the same in the same places, and the
# pins, the outline, the ports and the clock tree stay. The flag flop is a spare
# that A0 already clocks, so the tree keeps its sinks. M1 is not listed as a
# frozen layer, because this check counts a new V1 via on a cell pin as a change
# of M1 even where the via's M1 lies inside the pin; that M1 is unchanged is
# measured on the GDS by make gds-compare (A1's own targets, make a1-checks).
[frozen]
start = "build/flow/results/asap7/acc_engine/base/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline", "ports", "clock_tree"]

# The power run is A1's workload; -D power_run=idle measures the idle run's window instead
[power]
workload = "test=$power_run,cases=cases"
from_ns = "${power_run}_from_ns"
to_ns = "${power_run}_to_ns"
