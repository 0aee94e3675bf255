# Sign-off configuration of acc_engine, revision A0
include = ["signoff/acc_engine.limits.toml", "signoff/acc_engine.common.toml"]
design = "design.json"
patience = 4

[vars]
power_run = "workload"

[files]
synth = "build/flow/results/asap7/acc_engine/base/1_synth.v"
odb = "build/flow/results/asap7/acc_engine/base/6_final.odb"
gds = "build/flow/results/asap7/acc_engine/base/6_final.gds"

# The power run is the workload; -D power_run=idle measures the idle run's window instead
[power]
workload = "test=$power_run"
from_ns = "${power_run}_from_ns"
to_ns = "${power_run}_to_ns"
